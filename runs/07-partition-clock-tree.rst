Partition clock tree and the hook after it
==========================================

The third RTL's placed partition went through the clock tree, mainly to check the hook after it
(``flow/scripts/post_cts.tcl``) and to give the top an abstract with a real clock, since a model
written before the tree counted the unbuffered clock net into every arc::

   timing_type : min_clock_tree_path;   values("2.17931");
   timing_type : max_clock_tree_path;   values("5.89812");

The tree was built with clusters of 8 and 100 um between buffers (``CTS_CLUSTER_SIZE``,
``CTS_BUF_DISTANCE``), the flow's own repair after the tree skipped (``SKIP_CTS_REPAIR_TIMING``),
and the flow SDC read again with ``::clock_tree_built`` set. The port delays then carry their
reference pins::

   set_input_delay 3.6000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {u_slave/ahb_hrdata[19]$_DFFE_PP_/CLK}] [get_ports {ahb_haddr[10]}]

The repair against the tree inserted 316 hold buffers and left hold at +0.050 ns (the margin).
Setup fell from -0.49 ns at placement to -1.15 ns (TNS -57.9 ns), because the tree is far from
balanced::

   0.74         network latency u_line_buffers/line[30]$_DFFE_PN0P_/CLK
           2.06 network latency u_tag/g_tag.u_macro/A_CLK
           1.31 skew

``report_clock_latency -include_internal_latency`` counts the SRAMs' internal clock latency into
their pins, so the 1.31 ns overstates the skew between registers. Between sinks of the register
tree, ``report_clock_skew`` still finds 1.1 ns: the line-buffer clock gates see the clock at 0.67
ns and slave registers at 1.76 ns. Balancing the gated branches against the free one is left to
the clock-tree work, and until then the abstract of this database serves the top as an estimate.
