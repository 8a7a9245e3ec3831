..
   ===========================================================================
   constraints.rst : clocks, port budgets and exceptions of both levels
   ===========================================================================

##################################
Gembloux-MAU timing constraints
##################################

1 Design
========

Each level has one constraint file per mode, in ``flow/constraints/``. The
files are read by synthesis, by the layout flow and by sign-off alike, and
they are arranged by clock and then by interface. Times are in ps and loads
in fF, the units of the ASAP7 libraries.

.. table:: Constraint files

   ========== ======== ===================================
   Level      Mode     File
   ========== ======== ===================================
   ``mau_tp`` func     ``flow/constraints/mau_tp_func.sdc``
   ``mau_tp`` shift    ``flow/constraints/mau_tp_shift.sdc``
   ``mau``    func     ``flow/constraints/mau_func.sdc``
   ``mau``    shift    ``flow/constraints/mau_shift.sdc``
   ========== ======== ===================================

2 Clocks and modes
==================

The clocks of both levels are listed below. Both are created on their input
ports at each level.

.. table:: Clocks

   ============ ========= ========== ================ ===============
   Clock        func (ps) shift (ps) Setup unc. (ps)  Hold unc. (ps)
   ============ ========= ========== ================ ===============
   ``core_clk`` 666.7     10000      20               8
   ``ring_clk`` 4000      10000      20               8
   ============ ========= ========== ================ ===============

The mode is set by case analysis on two ports. In ``func`` both are held low,
so every scan multiplexer passes functional data and every clock gate obeys
its enable. In ``shift`` both are held high, so the scan path is selected,
the clock gates are transparent, and at the top the tester drives the resets
directly (Interface Specification, section 11).

Every cell and net delay carries a derate of 5% early and late. The four
memories have a typical view only, so their cell delays carry 10%.

3 Top-level port budgets
========================

The top's budgets are those of the specification. They count from the mean
clock arrival at the registers, through the sign-off command's
``at_mean_arrival``. The minimum delay of every port is 0 ps, so each clocked
port keeps its hold check.

.. list-table:: Port budgets of ``mau``
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - func (ps)
     - shift (ps)
   * - ``tpN_lkp_valid``, ``tpN_lkp_data``, ``tpN_fch_ready``
     - core
     - N, S
     - 300 in
     - 3000 in
   * - ``tpN_lkp_ready``, ``tpN_fch_valid``, ``tpN_fch_data``
     - core
     - N, S
     - 267 out
     - 3000 out
   * - ``l2_*``
     - core
     - W
     - 366.7 each way
     - 3000 each way
   * - ``ring_in_*``, ``ring_out_*``
     - ring
     - E
     - 2000 each way
     - 3000 each way
   * - ``scan_in``, ``scan_out``, core chains
     - core
     -
     - 300 in, 267 out
     - 3000 each way
   * - ``scan_in``, ``scan_out``, ring chains
     - ring
     -
     - 2000 each way
     - 3000 each way
   * - ``scan_en``, ``test_mode``
     - core
     -
     - 300 in
     - 3000 in
   * - ``core_rst_n``, ``ring_rst_n``
     - own clock in shift
     -
     - asynchronous (section 5)
     - 3000 in

The L2 budget is 55% of the core period. Scan ports 7, 15, 23, 31 and 39
belong to ring-domain chains and are timed on ``ring_clk``. Every input is
driven by a ``BUFx2_ASAP7_75t_L`` and every output drives 5 fF.

The register nearest the mean arrival, from which the budgets count, is one
of the top's when the top is timed alone and one of a partition's when the
whole die is timed flat, and the two share different lengths of the clock
tree with a top register that launches or captures at a die pin. On the path
from ``gen_bank[6].u_bank.rsp_data[58]`` to ``scan_out[36]`` the first gave
35.2 ps of reconvergence credit and 8.9 ps of slack, the second 18.5 ps of
credit and a miss of 16.5 ps (run park-b). The top's ECO therefore repairs
its paths to the L2 outputs and the core scan outputs to budgets 25 ps
tighter than those of the table, from a file that the flow alone reads
(``flow/constraints/mau_func_margin.sdc``); its reports and the sign-off
read the table's budgets. The same margin on the L2 inputs made the repair
delay the clocks of their registers, and hold at FF then failed there (run
park-c), so the inputs keep the table's budgets in the repair, as do the
lookup and fetch ports, which have no top cell on them.

4 Partition port budgets
========================

4.1 Derivation
--------------

The partition's budgets are the design team's, and one set must hold in all
four placements (N, FN, FS and S). Mirroring and rotation keep each port on
the same kind of edge: the TP ports always face the die edge, and the miss,
response and ring ports always face the spine. The distances to the top's
registers are therefore the same in every placement, and one set serves.

Every output of the partition comes from a register, and the lookup, miss
response and ring inputs go straight into port registers. The budget of a
port is the share of the period that the top spends outside the partition's
pin, and the partition keeps the rest, less the 20 ps setup uncertainty.

Spine ports (``miss_*``, ``rsp_*``, ``ntf_*``) face the top's request and
return relays, which are placed within about 30 um of the partition's edge.
The top spends a register's clock-to-output delay, one buffer, 30 um of wire
and the difference in clock arrival between the two levels' trees. A budget
of 300 ps each way (45% of the period) covers that with margin, and leaves
the partition 346.7 ps for its own register and the wire to its pin. The sum
of both shares is exactly the period less the uncertainty, so a path that
meets both budgets meets the period at the top.

TP ports sit at the die edge, where the top has its own budget of 300 ps
in and 267 ps out, counted from the mean clock arrival at the top's
registers. Between the die's pin and the partition's pin the top adds a
straight wire of about 1.5 um, and the port buffer that the electrical check
asks for would add about 16 ps more (Floorplan document, section 4.5). The
partition's budget also counts from a mean clock arrival, that of its own
registers, and its own analysis already holds the derates on its own share
of the tree. In context the launch at the top's mean arrival is
late-derated over the whole tree and the capture early-derated, with no
credit for the common part, so the 5% derates on the top's share of the
tree, up to the partition's clock pin, come on top. The top's tree is
balanced so that the mean arrival at each partition's registers lies within
4 ps of the top's (Floorplan document, section 4.6), and that balance
counts once more. Hold at the fast corner takes the same terms with their
signs turned.

The terms are listed below. The derates were read at the partitions' clock
pins after the top's clock tree of run trial-h, the buffer in trial-h and
the wire in route-4.

.. list-table:: Derivation of the TP port budgets
   :header-rows: 1

   * - Term
     - Input, setup at SS (ps)
     - Input, hold at FF (ps)
     - Output, setup at SS (ps)
     - Output, hold at FF (ps)
   * - Top budget at the die's pin
     - 300
     - 0
     - 267
     - 0
   * - Top wire to the partition's pin
     - 2
     - 1
     - 2
     - 1
   * - Derates on the top's share of the tree (late less early arrival at
       the partition's clock pin: 378 less 337 ps at SS, 236 less 210 ps at FF)
     - 41
     - -26
     - 41
     - -26
   * - Balance of the partition's registers against the top's
     - 4
     - -4
     - 4
     - -4
   * - Sum, as built
     - 347
     - -29
     - 314
     - -29
   * - Sum with a top port buffer (16 ps at SS, 7 ps at FF)
     - 363
     - -22
     - 330
     - -22
   * - Partition budget
     - 360
     - -20
     - 325
     - -20

The partition's setup budgets lie between the two sums, so they hold as
built and nearly hold with a port buffer. Its hold budgets of -20 ps do not
reach the sums, because the lookup inputs branch to the lane heads just
behind their buffers and could not meet a wider window (section 4.3). Of the
9 ps of hold that the partition leaves to the top as built, the top has no
cell to add on the straight wire: two lookup inputs of ``u_tp3`` missed hold
by up to 2 ps at the top (run route-4). The balance term is therefore
taken at the corner where it binds: on the routed top every copy is brought
to reach its registers no more than 2 ps later than the top's at FF, and
may reach them early at SS by up to 17 ps, the headroom between the setup
sum as built without the balance (343 ps) and the budget (360 ps)
(Floorplan document, section 4.6). A copy is brought earlier at FF by
swapping buffers of its clock branch to SLVT, which moves it about three
times as far at SS. Brought to 0.1 ps late at FF, ``u_tp3`` was 16.2 ps
early at SS, and its scan input behind the top's port buffer, whose sum
carries the buffer, missed setup by 1.5 ps, while its lookup inputs kept
5.5 ps of hold (run slack-top-7b). Hold
inside the partition is repaired to a margin of 6 ps, for the few ps by
which flat timing reads a block's hold worse than the block alone. The flat
timing of the whole die at SS and FF, which has none of these terms, is the
check that the budgets hold.

The core reset comes from the top's reset pipeline, whose last register
stands beside the partition. Its budget is 200 ps, so the partition keeps
446.7 ps to spread the synchronous reset over all its flip-flops.

Ring ports carry 2000 ps at the top. Between partitions the ring runs
through the east channel, and 200 ps is allowed for that wire, giving
2200 ps each way. A hop from one partition's ring output to the next one's
input then needs at most 1780 ps inside the first partition, the wire, and
1780 ps inside the second, which fits the 4000 ps period with the wire up to
420 ps. The ring reset is timed like the ring ports.

Scan ports and ``test_mode`` only act in shift, where every port has
3000 ps. In ``func`` they are given the spine budget, so that no port is
unconstrained. The core reset keeps its 200 ps in shift too, since the top's
reset pipeline drives it in both modes and it crosses into the ring
synchronizer under the bound of one core period.

The minimum delay of every other partition input is 0 ps, but for the
scan inputs, which keep -30 ps, since the top's scan ports join them with
a buffer and a short wire alone.

4.2 Budgets
-----------

The resulting budgets are listed below. They are also the partition's
``[[timing.port]]`` entries of its sign-off configuration.

.. list-table:: Port budgets of ``mau_tp``
   :header-rows: 1

   * - Ports
     - Clock
     - func in (ps)
     - func out (ps)
     - shift (ps)
   * - ``lkp_valid``, ``lkp_data``, ``fch_ready``
     - core
     - 360 (min -20)
     - 
     - 3000
   * - ``lkp_ready``, ``fch_valid``, ``fch_data``
     - core
     - 
     - 325 (min -20)
     - 3000
   * - ``miss_*``
     - core
     - 
     - 300
     - 3000
   * - ``rsp_*``, ``ntf_*``
     - core
     - 300
     - 
     - 3000
   * - ``core_rst_n``
     - core
     - 200
     - 
     - 200
   * - ``ring_in_*``, ``ring_rst_n``
     - ring
     - 2200
     - 
     - 3000
   * - ``ring_out_*``
     - ring
     - 
     - 2200
     - 3000
   * - ``scan_en``, ``test_mode``
     - core
     - 300
     - 
     - 3000
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - core
     - 300 (min -30)
     - 300
     - 3000
   * - ``scan_in[7]``, ``scan_out[7]``
     - ring
     - 2200 (min -30)
     - 2200
     - 3000

Every input is driven by a ``BUFx2_ASAP7_75t_L``. Outputs toward the die edge
drive 5 fF, the die pin and a short wire. Outputs toward the spine
drive 6 fF: 30 um of wire at the platform's estimate of 0.173 fF/um and one
flip-flop input.

4.3 Lookup inputs
-----------------

Each lookup input branches just behind its port buffer: the short branch
reaches a lane head's data input through one gate, the long one runs
through the head's load enable, which drives 40 to 46 registers, and the
two meet again at the head's input gate. Hold repair on the short branch
put its cells on the shared stem and on the heads' data inputs, so they
delayed the long branch as well, and a window of 365 ps and -30 ps left the
heads 31 ps short of setup (run budget-1). Kept from repair, the stems left
the lookup data's hold unmended (run budget-2). With 360 ps and -20 ps the
partition meets both (run budget-4), and the partition's timing report
lists the worst path from each port group to its first register.

5 Exceptions
============

Each exception carries its reason in a comment above it. The exceptions of
both levels are listed below. There is no multicycle path and no false path
within one clock.

.. list-table:: Exceptions
   :header-rows: 1

   * - Exception
     - Levels and modes
     - Reason
   * - ``set_case_analysis`` on ``scan_en`` and ``test_mode``
     - both, every mode
     - selects the mode
   * - ``set_max_delay -ignore_clock_latency`` of 666.7 ps between the clocks, both ways
     - ``mau_tp``, func
     - every path ends on a two-flop synchronizer or on a register that a synchronized handshake enables, so only the skew between bits is bounded, to one core period
   * - ``set_false_path -hold`` between the clocks, both ways
     - ``mau_tp``, func
     - the clocks are asynchronous
   * - ``set_max_delay -ignore_clock_latency`` of 666.7 ps between the clocks, both ways
     - ``mau_tp``, shift
     - the same crossings as in func, whose data inputs shift does not select, with the same bound of one core period on the skew between bits
   * - ``set_false_path -hold`` between the clocks, both ways
     - ``mau_tp``, shift
     - the tester gives the two shift clocks no defined phase
   * - ``set_max_delay -ignore_clock_latency`` of 666.7 ps from ``core_rst_n`` and ``ring_rst_n``
     - ``mau``, func
     - each reset pin feeds only its own synchronizer
   * - ``set_false_path -hold`` from ``core_rst_n`` and ``ring_rst_n``
     - ``mau``, func
     - the reset pins are asynchronous

The bound of 666.7 ps equals the specification's longest allowed maximum
delay. Every crossing between the clocks lies inside the partitions (their
ring nodes), so the top's own logic has none and its files carry no such
exception. In ``shift`` the top's resets are timed as data inputs, because the
tester drives them in step with the shift clock. In the partition's shift
mode the paths between the clocks end on the same synchronizers and enabled
registers as in func. Shift selects their scan inputs, so the data inputs
take nothing, and the tester gives the two shift clocks no defined phase.
They keep the functional bound of 666.7 ps and no hold check. The core reset
keeps its 200 ps input budget in shift (section 4.2), so its path into the
ring synchronizer meets that bound as in func. With no exception there, the
first whole sign-off run found hold misses of up to 111 ps on these paths
(run signoff-tp-1).
