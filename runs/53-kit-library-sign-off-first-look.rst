Sign-off of release 1.0 with the kit's cell library 0.1.4 (run 53)
==================================================================

Before any flow change for release 1.1, each level's sign-off configuration got a ``[[corner]]``
entry for each of the specification's three corners, with the kit's standard-cell Liberty
(revision 0.1.4, read through ``$PDK_ROOT``) as its ``lib``. The locked limits are unchanged. We
then ran ``signoff run --only slack`` of both levels on run 50's build, the build of release 1.0
(78741f9), each with its own ``--out`` (01:28 to 01:29 UTC). The command reads 0.1.4 without a
complaint, pin capacitance ranges included, so sign-off stays on the kit's library from here on.

The partition is timed flat with its SRAMs. The top is timed on the partition's views of run 50,
which were written with the platform's 0.1.3, so the top's figures cover only the top's own cells
with 0.1.4.

.. list-table::
   :header-rows: 1

   * - level, check
     - run 50 (0.1.3)
     - run 53 (0.1.4)
     - worst path with 0.1.4
   * - fra_port setup, slow (func, mbist)
     - +0.0014
     - -0.117 (55 endpoints, TNS -2.41)
     - ``ahb_haddr[7]`` to ``u_line_buffers/unread[3]``
   * - fra_port hold, fast (func, mbist)
     - 0.0251
     - -0.011 (11 endpoints)
     - line-buffer word ``word_data[13]`` to ``u_way2`` ``A_DIN[13]``
   * - creamery_fra setup, slow (func, mbist)
     - +0.116
     - -0.008 (1 endpoint)
     - ``u_port0/req_demand_line[16]`` to ``u_flash_port/flash_addr[5]``
   * - creamery_fra hold, fast (shift)
     - 0.039
     - -0.003 (1 endpoint)
     - ``ahb3_htrans[0]`` to ``u_port3/ahb_htrans[0]``

Every other slack item passed (59 of 63 at the partition, 57 of 60 at the top). The misses sit on
the same endpoints that bound flat timing in run 52, so the partition's AHB input path and its
line-buffer writes into the SRAMs, and the top's request path, are where 0.1.4 costs the most.
Shift at the partition, and every recovery and removal check, still pass.

The same partition with the budgets of ``sdc/fra_port/budgets.sdc`` as first set for release 1.1
(``--only sdc,constrained,slack``, 01:40 UTC) reads the request outputs at -0.385 ns (18 of 115
outputs), the AHB path at -0.217 ns and AHB hold at -0.047 ns. Those are the figures that the
rebuilt partition must close.
