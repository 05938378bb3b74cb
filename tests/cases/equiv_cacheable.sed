# file: fra_port_line_buffers.sv
# changed lines: 6
s/^\(  logic \[3:0\]  *error \[LINE_BUFFERS\];\)$/\1\n  logic [LINE_BUFFERS-1:0] cacheable;/
s/^\( *pending\[b\] <= ~(|error\[b\])\);$/\1 \& cacheable[b];/
s/^\(    logic \[3:0\]  buffer_error;\)$/\1\n    logic        buffer_cacheable;/
s/^\(        buffer_error   <= 4'd0;\)$/\1\n        buffer_cacheable <= 1'b0;/
s/^\(        buffer_error   <= fill_error;\)$/\1\n        buffer_cacheable <= cache_enable;/
s/^\(    assign error\[b\] = buffer_error;\)$/\1\n    assign cacheable[b] = buffer_cacheable;/
