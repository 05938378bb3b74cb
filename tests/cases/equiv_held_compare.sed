# file: fra_port_cache_control.sv
# changed lines: 29
/^  logic       victim_clear;$/a\
  logic       check_waits;\
  logic       held;\
  logic [3:0] held_equal;\
  logic [3:0] next_equal;\
  logic [3:0] tag_equal;
s/^\(      tag_present\[w\] = set_valid\[w\] & \)(tag_read_data\[16\*w +: 11\] == check_tag);$/\1tag_equal[w];/
/^  assign victim_clear   = check_handover;$/a\
\
  always_comb begin\
    for (int w = 0; w < 4; w++) begin\
      tag_equal[w] = held ? held_equal[w] : (tag_read_data[16*w +: 11] == check_tag);\
    end\
    next_equal = tag_equal;\
    if (tag_to_write && write_set == check_set) begin\
      next_equal[write_way] = write_tag == check_tag;\
    end\
  end\
\
  assign check_waits = (check_state == CHECK_DECIDE) & ~check_abort & ~check_finish & ~check_handover;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) begin\
      held       <= 1'b0;\
      held_equal <= 4'd0;\
    end else begin\
      held       <= check_waits;\
      held_equal <= next_equal;\
    end\
  end
/^        CHECK_DECIDE: begin$/,/^        end$/s/^          end else begin$/          end else if (!check_waits) begin/
