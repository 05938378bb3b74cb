Partition with the next block counted apart (not adopted)
=========================================================

Run 34 missed setup by 0.443 ns from ``ahb_htrans[0]`` into ``data_successor``, where the
burst decode led the 15-stage carry chain of the next beat's address. This run wrote the
successor so that the block above the wrap bits is counted up apart from them and their carry
only selects it (``past_wrap[4] ? next_block : address``), from the same floorplan settings.

Synthesis did not keep that structure. The routed partition's worst path still starts at
``ahb_htrans[0]``, passes one NAND with it and then a chain of NOR and inverter pairs, one pair
a bit, which is an increment whose carry-in is the selected carry, followed by four rebuffer
cells of the smallest size::

   5.10 v ahb_htrans[0] (in)
   5.42 ^ u_slave/_3668_/Y (sg13g2_nand2_2)
   5.81 v u_slave/_3748_/Y (sg13g2_nor2_1)
   ... 11 NOR and inverter pairs ...
   6.88 ^ u_slave/_3771_/Y (sg13g2_nor2_2)
   7.34 ^ u_slave/rebuffer14954/X (sg13g2_buf_1)

The flow's final report read -0.91 ns (run 34: -0.39 ns), and the first ECO round read -0.95 ns on
sign-off's extraction before and -0.744 ns after taking out 31 rebuffer cells and sizing. The
run was stopped there, and the design stays at run 34's RTL and partition. Utilization was 55.3%
before the ECO (cells 394,485 um2, core 1,478,188 um2).

Keeping the increment apart needs a boundary that synthesis does not optimize across, such as a
kept module of its own.

A kept module was then tried at placement only, in a separate checkout of the final RTL: the
block increment of the accepted beat as a module of its own
(``fra_port_block_increment``, listed in ``SYNTH_KEEP_MODULES``), with the wrap carry selecting
its output. With the same placement estimates (``port_rc.tcl``, ideal clocks), the worst path
into ``data_successor`` read +0.14 ns against -0.27 ns on run 34's placed partition, and the
partition's worst placed slack -0.21 ns against -0.27 ns. The trial was not routed and is not
in the repository's RTL.
