..
   ===========================================================================
   scan.rst : scan chains of both levels and their checks
   ===========================================================================

########################
Gembloux-MAU scan chains
########################

1 Design
========

Gembloux-MAU is full scan. After the floorplan of each level, every flop of
the netlist (``DFFHQNx1`` to ``x3``) is replaced by the ASAP7 scan flop
``SDFHx1`` to ``x3`` of the same drive and flavour. The scan flop, like the
flop it replaces, has only the inverted output ``QN``, so the register keeps
its polarity, but the scan path inverts at every stage. After a first
placement by wire length, each clock domain's flops are ordered in a
serpentine over 5 um bands and cut into that domain's chains, and the cells
are placed again with the chains in.

Each chain lies in one clock domain. The partition (``mau_tp``) has seven
chains in ``core_clk`` and one in ``ring_clk``. The top (``mau``) has its own
seven core chains and one ring chain, and passes the 32 chains of the four
partitions through its own ports. At the top, ``scan_in[8k + j]`` and
``scan_out[8k + j]`` reach chain *j* of ``u_tpk``.

2 Ports
=======

The scan ports of both levels are listed below. In the RTL the scan outputs
are driven low, because the chains exist only after placement.

.. table:: Scan ports

   ============== ===== ======= ======= ==================================================
   Port           Dir   mau_tp  mau     Function
   ============== ===== ======= ======= ==================================================
   ``scan_en``    in    1       1       selects the scan input of every scan flop
   ``test_mode``  in    1       1       makes every clock gate transparent, and at the
                                        top hands each reset pin to the logic directly
   ``scan_in``    in    8       40      chain inputs
   ``scan_out``   out   8       40      chain outputs
   ============== ===== ======= ======= ==================================================

3 Chains
========

The chains as built are listed below. The lengths and parities come from
tracing the stitched netlists, and they agree with the counts that the
placement step logs and with the shift simulation of section 5. The figures
are from the routed netlists of run route-1, in the run ``make
scan-shift-mau_tp scan-shift-mau`` (output folders
``build/mau_tp/scan_shift`` and ``build/mau/scan_shift``).

.. table:: Chains, run ``build/*/scan_shift``

   ======== =============== =========== ============== ===============
   Level    Chains          Clock       Flops each     scan_out shows
   ======== =============== =========== ============== ===============
   mau_tp   0 to 3          core_clk    1,890          scan_in
   mau_tp   4 to 6          core_clk    1,891          its complement
   mau_tp   7               ring_clk    211            its complement
   mau      32 to 38        core_clk    1,296          scan_in
   mau      39              ring_clk    11             its complement
   mau      8k to 8k + 7    as mau_tp   as mau_tp      as mau_tp
   ======== =============== =========== ============== ===============

The partition holds 13,444 scan flops and the top 9,083 of its own, so the
assembled design holds 62,859. The longest chain, 1,891 flops, sets the shift
time, which is 18.9 us per load at the shift clock of 100 MHz. The parity of a
chain is that of its flop count plus the inverters that the layout put on its
path. On every chain of these netlists the inverters come in pairs, so a
chain of odd length returns the complement of its input.

Every flop of the top is on a chain, the reset synchronizers of
``u_core_reset`` and ``u_ring_reset`` and the partitions' ring node
synchronizers included.

4 Shift mode
============

In shift mode ``scan_en`` and ``test_mode`` are both high, and both clocks run
at 100 MHz. Every clock gate of the design is an ``ICG`` cell whose test
enable ``SE`` is ``test_mode``. The gate ORs ``SE`` into its enable latch,
so with ``test_mode`` high every gated flop is clocked on every edge,
whatever the functional enable holds. The partition has one gate per lane.
In the routed partition the layout has cloned the gate of lane 1 three times
and that of lane 2 once, which makes eight cells. The top has one gate per
bank. At the top, ``test_mode`` also replaces each synchronized reset with its
input pin. The resets act only through the flops' functional inputs, so they
do not disturb a shift.

5 Shift simulation
==================

5.1 Method
----------

``checks/scan_shift.py`` reads a copy of the stitched netlist and traces
every chain from ``scan_in[n]`` through the ``SI`` pins, buffers and
inverters to ``scan_out[n]``. The trace fails on a chain that breaks, forks,
loops or ends at another output, on a flop whose clock comes from another
domain than the chain's, on a scan flop whose ``SE`` does not come from
``scan_en``, on a clock gate whose ``SE`` does not come from ``test_mode``,
on a flop that is on no chain or on two, and on a chain whose length differs
from the placement log. At the top, each chain that enters a partition
continues with that chain of the partition's netlist and leaves at the
partition's ``scan_out``. The partition's pins ``core_clk``, ``ring_clk``,
``scan_en`` and ``test_mode`` must come from the top's ports of the same name.
The trace writes the table of lengths, parities and clocks, and the list of
clock gates, which the testbench includes.

The testbench (``tb/scan_shift_mau_tp.sv`` or ``tb/scan_shift_mau.sv``) holds
``scan_en`` and ``test_mode`` high, ties every other input, and runs the two
clocks at 10 ns, 3 ns apart. Each chain shifts in its own clock a pattern of
its length plus 64 bits: a walking one and a walking zero of 8 bits each,
then pseudo-random bits that differ from chain to chain. Every flop starts
unknown, so the output must stay unknown for exactly as many edges as the
traced length, and then it must return the whole pattern, inverted where
the parity says so. The edge count at which the output first becomes known
is the length that the simulation sees. Every clock gate must pass as many
rising edges as its clock has. The top's testbench contains the partition's
netlist in each of the four places, so every chain of both levels is
shifted in one run.

The netlists run with the kit's cell models, without timing, and the flops'
outputs are delayed by 10 ps so that the order of events along a deep clock
tree cannot decide a shift. The run therefore checks the connections and
the function of shift, not its timing, which the shift mode of sign-off
covers.

5.2 Results
-----------

The results of the run named in section 3 are listed below, on the routed
netlists of both levels. The clock gates include the copies that the clock
tree made.

.. table:: Shift simulation results

   =================== ======= ========== =========== ============ ============
   Target              Chains  Mismatches Clock gates Simulation   Whole target
   =================== ======= ========== =========== ============ ============
   scan-shift-mau_tp   8       0          13          3 s          10 s
   scan-shift-mau      40      0          64          5 s          18 s
   =================== ======= ========== =========== ============ ============

Each chain compared its length plus 64 bits (1,954 or 1,955 on the
partition's core chains, 275 on its ring chain, 1,360 on the top's core
chains and 75 on its ring chain), and every chain was seen at its traced
length.

``make scan-shift-fault`` ties low the scan input of the middle flop of
partition chain 3 in a copy of the netlist. The trace then fails with
"chain 3: broken after ..., no scan input or scan output follows", and the
shift, run on the cut copy with the intact chain table, sees chain 3 at 945
flops with 989 mismatches and fails. The target passes only when both fail.
It took 22 s in the run ``build/mau_tp/scan_shift_fault``.

6 Four-state start
==================

The four-state runs check that no control output of either level is
unknown after reset, on the RTL with the memory models starting unknown. The
testbench (``tb/four_state_mau_tp.sv`` or ``tb/four_state_mau.sv``) holds
``core_rst_n`` low for 32 core cycles and ``ring_rst_n`` low for 8 ring cycles
from the start, the minimum lengths of the interface specification, with
both clocks at their functional periods. It releases each just after an
edge of its own clock and then runs 400 core cycles idle. In the idle run
every valid is low, ``fch_ready`` is high, no L2 credit is returned, and
every payload input is unknown. At the start the testbench checks that a
word of each memory model is unknown.

The outputs that are checked are listed below. A control output is one
whose value is acted on in every cycle, whatever the other outputs hold.
Payloads, and qualifiers such as ``miss_resend`` that mean something only
with their valid, are checked only while their valid is high, which the idle
run never sets. No port of either level carries a status, because the
status register is read over the ring.

.. table:: Outputs checked after reset

   ==================================== ========= ==========================================
   Output                               Class     Reason
   ==================================== ========= ==========================================
   ``lkp_ready``, ``tpN_lkp_ready``     control   ready of the lookup handshake
   ``fch_valid``, ``tpN_fch_valid``     control   valid of the fetch handshake, per lane
   ``miss_valid``                       control   the top takes a request in every cycle
                                                  in which it is high
   ``l2_req_valid``                     control   a request spends a fabric credit
   ``l2_fill_credit``                   control   each pulse returns a fill credit
   ``ring_out_valid``                   control   valid of the ring word, in ``ring_clk``
   ``scan_out``                         test      driven low in the RTL
   ``fch_data``, ``miss_*`` fields,     payload   only with their valid high
   ``l2_req_addr``, ``l2_req_tag``,
   ``ring_out_data``
   ==================================== ========= ==========================================

Both levels passed in the run ``make four-state-mau_tp
four-state-mau``, with no unknown sample on any control output, in under
1 s each. ``make four-state-fault`` sets the functional assignment of
``lkp_ready`` to unknown in a copy of the partition's RTL, and the check
failed it with 414 unknown samples of 415 (run
``build/mau_tp/four_state_fault``).

7 Limits of the checks
======================

* The shift runs check connection and function without timing. Shift
  timing is left to the shift mode of sign-off.
* The top's run used the top's placed netlist, because the top had not been
  routed. The targets take each level's routed netlist once it exists.
* The four-state runs cover the power-up reset of both domains together
  only. A reset of one domain alone, and resets in traffic, are left to the
  testbenches of the two levels.
* Capture, and test patterns in general, are not simulated.
