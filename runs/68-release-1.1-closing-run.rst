Closing run of the release 1.1 work (run 68) and its release run (run 69)
=========================================================================

Run 68 is ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of commit ecb193c with an
empty build folder (17:32 to 19:20 UTC, 108 min, 8 flow threads, exit 2), on the kit's
standard-cell Liberty 0.1.4 at every stage. Both levels end SIGNOFF PASS, flat timing is met in
every mode at both corners, and every own check passes but one: ``make budget-check`` finds 1 of
80 class and placement figures over, the earliest ``scan_in[5]`` of ``u_port0`` at -0.059 ns
against the test inputs' minimum of 0.0 ns (fast, shift). Release 1.1 was therefore not made.

- fra_port: SIGNOFF PASS, 28 checks. Setup +0.031 ns, hold 0.022 ns, no slew miss (``holdmove``
  moved 3 hold cells to their SRAM inputs in the last round), utilization 56.62%, 20,429 cells in
  the synthesized netlist, 39.42 mW.
- creamery_fra: SIGNOFF PASS, 30 checks. Setup +0.353 ns and hold 0.068 ns on the partition's
  views, 169.45 mW, die 3,801.60 x 1,910.16 um (7.262 mm2).
- Flat timing (``make flat-timing``): setup +0.061 ns at slow in func and mbist, hold 0.022 ns at
  fast in func and 0.073 ns in shift. Functional SRAM paths 0.747 ns at slow.
- Own checks passing: ``make port-equiv`` (13,074 points, with the cache-write change applied to
  release 1.0's copy), SRAM fault runs, buffer replacement (12 cases), scan shift of 28 chains, the
  reset X check, MBIST on the netlists with its five fault cases, SRAM slack, utilization,
  channels (20.16 um), outline (1.990:1), IR drop of both levels (0.29%) and the hand-off
  read-back.
- The locked bench passes unchanged: hit 4, miss 13, contended miss 32 cycles, 0.801 beats per
  cycle streaming.

Run 69 is ``signoff run --release`` of both levels on run 68's build, in run 68's checkout
fast-forwarded to b419372, which adds run 68's ``runs/signoff.csv`` (19:05 to about 19:25 UTC,
5 threads for the partition and 6 for the top, side by side, while run 68's own checks still
ran). Both levels pass the release bars, the ``record`` check among them::

  SIGNOFF PASS fra_port: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
  SIGNOFF PASS creamery_fra: 31 passed; not applicable: frozen, rebuilt, faults

The budget check is an own check of ``make signoff``, so its miss keeps release 1.1 from being
made although the sign-off command passes. ``signoff/pending`` lists it under its own key.

Runs 66 and 67
--------------

Run 66 was ``make signoff`` of 9d2a8e5, run 65's design, on a new build machine. It reproduced
run 65's partition through its ``eco2`` round and was stopped there. Read with sign-off's
parasitics of ``eco2``, the one slew miss of run 65 was already present before the last round::

  u_way3/g_way.u_macro/A_DIN[21]          0.595    0.692   -0.097 (VIOLATED)
  0.692 u_way3/g_way.u_macro/A_DIN[21]  net u_way3/net15191 (2 pins, 239 um) driver u_way3/hold15192 sg13g2_dlygate4sd3_1

The flow's hold repair leaves its delay cells beside the driver, so 19 SRAM data inputs were
driven by the weak output of ``sg13g2_dlygate4sd3_1`` through 160 to 320 um of wire. The new ECO
step ``holdmove`` moves such a cell to the centre of its macro loads, so that the stronger driver
ahead of it takes the long wire. A trial round ``eco3m`` on run 66's ``eco2`` (the last round's
repairs with ``holdmove`` first) moved 19 cells, and ``signoff run --only
parasitics,slack,electrical`` of it passed every slew, capacitance and fanout item, with setup
+0.052 ns and hold 0.024 ns. ``holdmove`` went into the last round (e5aa8bf).

The same commits changed the top's hold repair (72e5164): the partition inputs were taken out of
the pass with the top's 0.1 ns margin and repaired in a second pass to their views' own hold
checks (``flow/scripts/top_hold.tcl``). The control inputs' minimum became -0.12 ns (e699947).

Run 67 was ``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 8a8f42e (15:47 to
17:22 UTC, exit 2). The partition ended SIGNOFF PASS for the first time on 0.1.4 (28 checks,
setup +0.054 ns, hold 0.016 ns, utilization 56.88%). The top failed on one item::

  fail hold/shift/fast_1p32V_m40C: -0.013712 ns (at least 0), ahb3_haddr[9] to u_port3/ahb_haddr[9]; 3 of 2673 endpoints miss, by 0.0256 ns in all

Every other check of the top passed (setup +0.140 ns). Flat timing missed setup by 0.363 ns and
``make budget-check`` found one figure over, ``u_port0``'s AHB inputs at 4.291 ns against 3.75
ns. Both came from three ``sg13g2_dlygate4sd3_1`` cells (0.595 ns at slow) in front of the port
buffers of ``ahb0_haddr[7:9]``. The second hold pass had put them there after global routing,
where the estimates read those pins under 0, while sign-off read 0.079 ns of hold there in func.
The AHB inputs' hold in shift is 0.038 ns worse than in func, because their input delay counts
from a register whose clock path shares the 0.43 ns (at fast) from ``scan_clk``'s west pin to the
clock mux, and no pessimism is removed on that common part for an input:

.. list-table::
   :header-rows: 1

   * - placement
     - worst AHB hold, func (ns)
     - worst AHB hold, shift (ns)
   * - ``u_port0``
     - 0.079
     - 0.042
   * - ``u_port1``
     - 0.039
     - 0.001
   * - ``u_port2``
     - 0.038
     - -0.000
   * - ``u_port3``
     - 0.024
     - -0.014

The earliest ``ctl_prefetch_enable`` of ``u_port3`` came to -0.118 ns, 2 ps inside its -0.12 ns
minimum. Every other own check passed, among them flat hold (0.008 ns, at SRAM data inputs inside
the partitions), the SRAM paths (4.376 ns at fast, more at slow), scan shift of 28 chains, the
reset X check and MBIST on the netlists with its five fault cases.

The fixes that followed, each with its commit:

- 0edd6eb: the second hold pass at the partition inputs runs only in the ECO rounds, on
  sign-off's parasitics, with plain buffers (the delay cells are set dont-use for it), and
  ``holdpins`` leaves partition inputs out; the top's flow SDC times the AHB inputs 0.05 ns early
  for the shift case.
- ecb193c: the control inputs' minimum budget is -0.15 ns.

While run 67 ran, a directed check of the line buffers' replacement order found that the RTL
wrote a line prefetched with the cache disabled into the cache at its first read after the cache
was enabled again, which the interface document rules out (``tb/README.rst``, Buffer replacement
runs). Release 1.0 does the same. The RTL was fixed in c1dd1fa: each line buffer keeps whether the
cache was enabled when its line arrived. The locked bench passes unchanged (hit 4, miss 13,
stream 0.801, contended miss 32 cycles), and ``make port-equiv`` proves the partition equal to
release 1.0's RTL with the same change applied to release 1.0's copy (13,074 points). The Murphi
models were not run again, since neither the fill nor the request protocol changed.

The test inputs' minimum
------------------------

Until run 67 the top repaired hold at every partition input to its 0.1 ns margin on the views,
which kept the test inputs' earliest arrivals above their 0.0 ns minimum (0.115 ns at least in
run 67). Since 0edd6eb every partition input is repaired to its views' own check alone, with
buffers, so that no delay cell lands on an AHB input. The views' check arc on ``scan_in[5]`` of
``u_port0`` passes at the top, but the top's side is 0.059 ns before the partition's register
mean at fast in shift, under the budget that the partition closes against. Either the test inputs
get the minimum that the partition can meet (the partition's own hold on its scan inputs at a
negative minimum, as the AHB and control inputs have), or the second hold pass repairs each class
to its minimum budget. Neither was run.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 50 (release 1.0, 0.1.3)
     - run 65 (0.1.4)
     - run 68 (0.1.4)
   * - partition setup, slow
     - +0.0014
     - +0.057
     - +0.031
   * - partition hold, fast
     - 0.025
     - 0.020
     - 0.022
   * - partition slew
     - met
     - one pin over (0.6925 against 0.5952 ns)
     - met
   * - top setup on the views, slow
     - +0.116
     - +0.121
     - +0.353
   * - top hold, fast
     - 0.039
     - 0.037
     - 0.068
   * - flat setup, slow (func, mbist)
     - +0.025
     - -0.345
     - +0.061
   * - flat hold, fast (func, shift)
     - 0.024, 0.051
     - 0.017, 0.031
     - 0.022, 0.073
   * - functional SRAM paths, slow
     - 0.846
     - 0.516
     - 0.747
   * - partition utilization
     - 56.26% (420 rows)
     - 56.93% (421 rows)
     - 56.62% (421 rows)
   * - die
     - 7.247 mm2
     - 7.262 mm2
     - 7.262 mm2
   * - power, partition and top
     - 39.07 mW, 167.44 mW
     - 39.37 mW, 168.72 mW
     - 39.42 mW, 169.45 mW
   * - IR drop of both levels
     - 0.28%
     - 0.32%
     - 0.29%
   * - budget figures over
     - not measured
     - 5 of 80
     - 1 of 80

Port classes
------------

The top's side of each class in its worst placement, from ``make budget-check`` on run 68's final
netlists with sign-off's parasitics, latest at slow and earliest at fast over func, mbist and
shift:

.. list-table::
   :header-rows: 1

   * - class
     - budget, min. / max.
     - latest, slow
     - earliest, fast
   * - ``ahb_*`` in
     - -0.15 / 3.75
     - 3.696 (``u_port1``)
     - -0.101 (``u_port3``)
   * - ``ahb_*`` out
     - 0.0 / 3.6
     - 3.333 (``u_port3``)
     - 0.116 (``u_port1``)
   * - ``fill_*`` in
     - -0.1 / 3.1
     - 3.008 (``u_port0``)
     - 0.021 (``u_port1``)
   * - request out
     - 0.0 / 6.2
     - 5.859 (``u_port0``)
     - 0.242 (``u_port1``)
   * - ``ctl_*`` in
     - -0.15 / 3.95
     - 3.770 (``u_port0``)
     - 0.045 (``u_port3``)
   * - test in
     - 0.0 / 5.6
     - 5.321 (``u_port3``)
     - -0.059 (``u_port0``, ``scan_in[5]``), under
   * - test out
     - 0.0 / 6.2
     - 5.734 (``u_port3``)
     - 0.155 (``u_port0``)

The acknowledges (2.179 and 0.149 ns), ``rst_n`` (2.877 and 0.423 ns) and ``ctl_done`` (3.052
and 0.239 ns) meet their budgets with more room. At slow in func
the top's registers average 2.753 ns, the partitions' clk pins arrive at 1.430 to 1.692 ns and
their registers average 2.810 (``u_port1``) to 2.856 ns (``u_port3``); at fast the top's average
1.176 ns and the partitions' 1.230 to 1.290 ns.

What else was run and not run
-----------------------------

- The pictures and chain tables come from run 68's build (``make port-picture top-picture
  test-doc``).
- Not run on run 68's build: ``make view-margins``, ``make view-compare``, ``make
  integration-figures`` and ``make top-checks-bad``. The integration notes keep release 1.0's
  figures.
- Mutants at sign-off: the same draws as ``tb/README.rst`` gives, both over the bars.
