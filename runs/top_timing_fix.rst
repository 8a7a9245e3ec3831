..
   ===========================================================================
   top_timing_fix.rst : added stages for the top's placed timing
   ===========================================================================

####################################
Top timing fix: added stages
####################################

1 Failing paths
===============

The first placement of the top missed the period by 71.8 ps placed and by
594.8 ps on the global routes, with 840 gcells of overflow. The worst paths
of its placed timing report are listed below.

.. code-block:: text

   -71.8  l2_fill_valid -> u_l2.fill_valid[7]
   -61.4  u_l2.credit_count[0] -> u_l2.grant[6]
   -57.2  gen_port[0].u_return.rsp_data[8] -> u_tp0
   -55.7  gen_bank[4] tag way 3 -> gen_bank[4] line array addr_in[0]
   -38.3  gen_bank[7].u_bank.u_table.state[3] -> u_l2.l2_req_addr[18]
   -35.2  gen_bank[4].u_bank.s2_line -> gen_bank[4].u_bank.u_table.u_plru.current[1]

2 Diagnosis and fix
===================

Each of these paths crossed the spine or the west channel and did more work
in the same cycle, or drove one register's output to loads spread over the
die. The fixes below were made in the RTL, each after a placement showed its
path. None changes the 5-cycle response, the one-cycle bank throughput or
the fill credit rule at the port.

.. table:: Causes and fixes

   ============================== ============================================ ===============================================
   Path                           Cause                                        Fix
   ============================== ============================================ ===============================================
   return relay ``rsp_data``      each bank's take flag fanned out to 256      each relay registers its own take flags at
                                  gates across the spine                       edge 4 from the bank's DATA decision, which
                                                                               comes from registers alone, one copy a 64-bit
                                                                               slice
   L2 fill valid and entry        the port register fed the banks within the   port register (valid, tag, data), then a bank
                                  next cycle, so it stood in the spine         stage, with a third data stage; one entry copy
                                                                               a bank
   L2 request address             the eight-bank select and the port register  request stage beside the banks, then the port
                                  shared one cycle, after the table's offer    register; each bank registers its offered
                                  logic                                        entry and line
   L2 grant                       every bank's table state reached the round   offer flags registered beside the arbiter, a
                                  robin in the same cycle                      bank sits out two choices after its grant, the
                                                                               pointer kept as a mask
   pseudo-LRU ``current``         the touch of the request in front, decided   touch applied in cycle 3 from the pending
                                  late in cycle 3, was forwarded into the      register, with the set compare registered in
                                  cycle 2 read                                 cycle 2
   reset to the L2 port           one leaf reset the port registers at the     a reset leaf of their own, of the same depth
   registers                      die edge and the link in the spine
   ============================== ============================================ ===============================================

The L2 request now reaches the port one cycle later, and a fill reaches its
bank one cycle later. The fabric sees both only as latency. A bank with
several entries waiting can be granted once in three cycles instead of once
in two, and the link still sends one request a clock over several banks.

The paths below were not changed in the RTL.

* Tag way to line array address (banks 4, 5 and 7 in different runs). The
  compare, the way encode and the address select take the whole cycle, and
  the wire from the tag block to the line array's pin edge decides the rest.
  This is a floorplan matter.
* The relay's ``rsp_data`` to the partition's pin (-30 to -60 ps in some
  runs). The relay's register stands between eight banks and the pin, and the
  partition's input budget leaves it about 410 ps.
* ``scan_in[36]`` to ``scan_in[38]`` into top registers, and top registers to
  ``scan_out[36]`` and ``scan_out[38]``. These scan paths are timed in the
  functional mode with 300 ps of port delay, and a chain's end lies far from
  its pin. This belongs to the constraints and to the stitch order.
* ``core_rst_n`` and ``ring_rst_n`` are timed by a maximum delay of one
  period to the synchronizer and pass with over 260 ps.

3 Results
=========

Each netlist was synthesized and placed with the project's flow on the
partition's existing views, in a build folder of its own. The runs are
listed below in order. A second placement of the run 5 netlist gave the
same figures, so the placement repeats for one netlist.

.. table:: Before and after

   ===== =================================== ================ ================== ======== =========
   Run   RTL                                 WNS, TNS (ps)    WNS, TNS (ps),     Overflow Registers
                                             placed           global routes
   ===== =================================== ================ ================== ======== =========
   0     first build                         -71.8, -1,445    -594.8, -33,546    840      8,343
   1     take flags, L2 stages, pseudo-LRU   -31.9, -179      -299.5, -14,010    364      8,670
   2     run 1, entry copy a bank            -82.5, -211      -660.9, -13,138    470      8,684
   3     run 2, offers registered in banks,  +41.3, 0         -58.4, -363        1,218    8,985
         mask round robin
   4     run 3, L2 port reset leaf           +32.7, 0         -73.4, -3,431      2,664    8,987
   5     run 4, take flag a slice (final)    -6.5, -8         -222.5, -7,405     448      9,083
   6     run 5, grant copy for the select    -239.8, -2,964   -821.0, -43,141    52       9,091
   ===== =================================== ================ ================== ======== =========

Run 6 was taken back. Its 8 added registers led the placer to a layout
with 45% more area in the timing-driven repair and long chains of small
buffers, which shows how far a small netlist change moves these figures.
Run 5 is the RTL as left. The worst paths of its global-route timing are
the grant to the request stage (-222.5 ps), bank output to relay
(-176.9 ps) and a table state to the bank's response kind (-128.8 ps), in
the crowded mouth of the west channel near (175.6, 160.7) um.

A copy of the flow whose L2 fence also takes ``fill_valid_port`` and
``fill_tag_port`` was run on the netlists of runs 1 to 6. It gave placed
WNS of -49.1, +41.2, -5.2, -79.5, -48.1 and -42.7 ps, so the fence change is
not shown to help and was not made.

The commands were as follows, with the partition's views copied into the
build folder first.

.. code-block:: text

   make BUILD=build/top_fix PNR_BUILD=build/top_fix THREADS=4 \
     -o build/top_fix/mau_tp/views/mau_tp.lef \
     -o build/top_fix/mau_tp/views/mau_tp_slow.lib \
     -o build/top_fix/mau_tp/views/mau_tp_fast.lib \
     build/top_fix/mau/synth.v mau-place

4 Checks and what was not run
=============================

The RTL passes Verilator lint. The bank and top smoke testbenches pass with
the added assertions: the DATA decision from registers equals the decided
kind, a granted bank still offers in the select cycle, and the entry that a
grant moves is in REQUEST. The last was seen to fail on a stray grant given
by a copy of the bank testbench. The other two were not tried on a bad
input.

The top-level testbench did not build in Verilator in the time given (one
generated file of 119 MB). It was run in the simulator instead, with seed 1
for all eleven runs and seeds 2 to 6 for the workload and flood runs, on
this RTL and on the first build's RTL. Every run fails on both, with the
same failures: ring words read as unknown after reset, partition assertions
in the ring node and the lane at time 334 ns, the core_reset_l2 partition
checks (88 a partition), and two bench errors in the resets run. Lookups
that get their fetch after 1,000 to 3,000 cycles appear in the workload and
flood runs on both, 40 errors over those twelve runs on the first build and
38 on this one. The bank hit latency (6 cycles), four lookups per clock and
four bank requests per clock were measured as before, and the resend after
a fill is served one cycle later, as the added fill stage gives.

Equivalence was not checked, since the changes alter the sequential
behaviour inside the top. The fast corner and hold were not looked at.
