# file: fra_port_cache_control.sv
# changed lines: 6
/^  output logic \[LINE_BUFFERS-1:0\] write_finish,$/a\
  output logic [LINE_BUFFERS-1:0] write_busy,
/^  assign write_free_next = ~write_active | write_abort | write_last;$/a\
\
  always_comb begin\
    write_busy = '0;\
    write_busy[write_buffer] = write_active;\
  end
