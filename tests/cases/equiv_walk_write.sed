# file: fra_port_cache_control.sv
# changed lines: 3
s/^\(        logic \[2:0\] order;\)$/\1\n        logic       write_sets;/
s/^\(          if (walk_clear\[w\] && walk_check_set == 6'(s)\)) begin$/          write_sets = set_event \& (set_event_set == 6'(s)) \& (set_event_way == 2'(w));\n\1 \&\& !write_sets) begin/
