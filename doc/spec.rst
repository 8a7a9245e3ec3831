..
   ===========================================================================
   spec.rst : block specification, units, floorplan and clocking
   ===========================================================================

#################################
Gembloux-MAU block specification
#################################

1 Design
========

Gembloux-MAU is the compressed-surface metadata address unit of one shader
engine. It serves four texture processors (TP0 to TP3). For every texture
block lookup it computes the tiled, pipe-XORed data block address, finds the
block's 4-bit compression key in a 32 B metadata line, and sends a data fetch
with the sector count that the key implies.

The unit is implemented in ASAP7 at 1.5 GHz as two levels, listed below.

.. table:: Levels

   ============================ ========== ================= ========= ============= ========
   Level                        Module     Sign-off name     Instances Planned cells Macros
   ============================ ========== ================= ========= ============= ========
   Texture-processor partition  ``mau_tp`` ``mau_tp``        4         65,000        8
   Top                          ``mau``    ``mau``           1         34,000 (own)  40
   ============================ ========== ================= ========= ============= ========

One hardened ``mau_tp`` is placed four times, so the die holds about 295,000
cells and 72 SRAM macros by the plan. The sizing parameter is ``LANES``
(planned 4, accepted 1 to 4), the number of lookup lanes of a partition.

The first synthesis of the full RTL gave 77,708 cells for the partition with
``LANES`` = 4 (13,444 of them flip-flops). Three lanes would give about 64,600
cells, nearer the plan's 65,000, but only 6 macros a partition and 3 lookups
per clock, below the specification's throughput of 4 and its 72 macros.
``LANES`` therefore stays at 4, and the partition's planned size is corrected
to the measured 77,700 cells. The die then holds about 345,000 cells.

Everything that is visible at the ports and in the registers is given in the
Interface Specification. This document gives the structure behind it, the
floorplan and the clocking, and derives the main sizes and margins.

2 Partition
===========

2.1 Lane pipeline
-----------------

A lookup enters lane *i* of the lookup port and stays in lane *i* until its
fetch leaves lane *i* of the fetch port. The lane's stages are listed below.
Edge numbers count from the edge that ends the lookup's transfer cycle.

.. table:: Lane stages for an L0 hit

   ===== ===================== ========================================================
   Edge  Stage                 Function
   ===== ===================== ========================================================
   1     lookup input          port register, one ``lkp_ready`` for all lanes
   2     address pipe 1        descriptor select, mip clamp, block clamp
   3     address pipe 2        level sizes, mip offset terms
   4     address pipe 3        slice and row products
   5     address pipe 4        tile address, pipe XOR, line and sector addresses
   6     L0 tag lookup         registered set index to registered hit way
   7     L0 data read          the lane's 64 x 256 copy samples set and way
   8     fetch issuer          key select, sector count, fetch register with skid
   ===== ===================== ========================================================

A miss takes the miss check at edge 7 instead of the data read. The miss
register loads at edge 8, the line returns at edge 14 and the fetch leaves at
edge 15. The unit-level division of the address pipe is given in the Lane
Units document, and the L0 unit's in the Partition document.

2.2 L0 cache
------------

The L0 holds 64 lines in 16 sets of 4 ways. The tags sit in flip-flops
between the four lanes, because every lane compares its set's four tags in
every clock. Each lane has its own 64 x 256 copy of the line data, so four
lanes read in one cycle. A fill writes all four copies in one cycle and so
takes every lane's data port for that cycle.

A miss allocates one of 16 miss entries. Lookups behind a miss wait in the
lane's 64 x 64 park buffer and reissue when the line is filled. One waiting
lookup per lane is served from the fill data in the fill cycle, so a new line
per clock does not cost a second cycle.

2.3 Table depths
----------------

The depths of the partition's tables are derived below.

.. table:: Partition table depths

   ================ ======= =======================================================================
   Table            Depth   Derivation
   ================ ======= =======================================================================
   Miss entries     16      a bank hit holds an entry from the miss check to the fill, 8 cycles
                            (1 for the send, 6 for the bank path, 1 for the fill); one new line per
                            clock therefore needs 8 entries, and the other 8 carry bank misses
                            (WAIT) without stalling the hits
   Park buffer      64      one 64 x 64 register file a lane; a lookup's record takes 57 bits
                            (ticket 8, sector address 40, key index 6, surface 3), and its entry
                            number sits in flip-flops beside the list pointers
   L0 lines         64      16 sets of 4 ways; 4 ways let a set hold a line under fill, a line
                            locked by waiting lookups and two lines in use
   Surfaces         8       descriptors, 223 bits each, in flip-flops of the core domain
   ================ ======= =======================================================================

3 Top
=====

The top holds the bank side of the miss path. Its units are listed below.

.. table:: Top units

   ================ ===== =================================================================
   Unit             Count Function
   ================ ===== =================================================================
   Request relay    4     registers each partition's miss request beside its port
   Metadata bank    8     arbiter, four 64 x 28 tag ways, one 256 x 256 line array,
                          pseudo-LRU, 4-entry miss table, tag clear after reset and flush
   Return network   4     one 256-bit response bus a partition, with the return relay
   L2 interface     1     line requests to the fabric and fills to the banks, credit links
   Reset and clock  1     reset synchronizers, equal-depth reset pipelines
   ================ ===== =================================================================

The bank hit path takes 6 cycles from the partition's miss register to its
fill register, as the Interface Specification, section 8.1, tables it. The
specification allows 8, so two relay stages can still be added, equal for
every bank, if the placed top needs them.

The bank tables are derived below.

.. table:: Bank table depths

   ================== ======= ===================================================================
   Table              Depth   Derivation
   ================== ======= ===================================================================
   Lines per bank     256     64 sets of 4 ways in one 256 x 256 array; 8 banks hold 2,048 lines,
                              32 times the L0 of one partition
   Miss table         4       an entry per way of a set, so a set can never be held entirely by
                              one request stream; 32 entries in all keep 32 lines in flight to L2
   Fill credits       4       the fill path never stalls, so the credits only cover the loop from
                              the fill register back to the fabric, about 4 cycles
   Request credits    up to   set by the fabric, counted in 4 bits
                      15
   ================== ======= ===================================================================

4 Memories
==========

All memories are ASAP7 fakeram macros behind wrappers, 72 in all. The kit
ships no usable simulation model for them, so each has its own model. Their
planning figures are listed below.

.. table:: Memories

   ===================== ==================== ========= ===== ===== ============= =========
   Macro                 Use                  Partition Top   Total Size (um)     IR power
   ===================== ==================== ========= ===== ===== ============= =========
   fakeram7_64x256       L0 line copy         4               16    33.25 x 46.80 2.0 mW
   fakeregfile_64x64     park buffer          4               16    8.36 x 28.00  0.8 mW
   fakeram7_256x256      bank line array                8     8     33.25 x 84.00 4.0 mW
   fakeram7_64x28        bank tag way                   32    32    14.63 x 6.00  0.4 mW
   ===================== ==================== ========= ===== ===== ============= =========

The macros have only one timing view, so they are timed with the 10% derate.
Their pins sit on the left edge on M4, so each macro faces that edge to its
logic. The read data leaves the macro 218 ps after the clock edge.

5 Clocks, resets and modes
==========================

The clocks are listed below. Both are inputs of both levels.

.. table:: Clocks

   ============ ====================== =========== ============================================
   Clock        Functional             Shift       Domain
   ============ ====================== =========== ============================================
   ``core_clk`` 0.6667 ns (1.5 GHz)    10 ns       datapaths, L2 link, TP ports
   ``ring_clk`` 4.0 ns (250 MHz)       10 ns       ring nodes and ring ports
   ============ ====================== =========== ============================================

The core clock is one sixteenth of the 24 Gb/s GDDR6 pin rate and is shared
with the L2 fabric. The ring clock is asynchronous to it. Setup uncertainty is
20 ps and hold uncertainty 8 ps on every clock. Setup is timed at SS (0.63 V,
100 C), and hold at SS and at FF, with 5% OCV.

Each clock is distributed as a tree per level. The partition's core tree
feeds its registers and its eight macros, with the macros' clock pins hung on
the register tree rather than on a separate macro tree. The top's core tree
feeds the relays, banks, return network and L2 interface, and the four
partitions' clock pins. The ring clock is a small tree at the top that
reaches each partition's ring node. The top balances its tree against the
mean clock latency at the routed partition's registers, which the
partition's timing views give for each corner (Floorplan document,
section 4.6).

As built (partition run budget-4, top run bal-b), the mean clock arrival
at the top's port registers is 581.6 ps on the core clock and 401.5 ps on
the ring clock at SS, 437.9 and 303.2 ps at TT, and 354.7 and 244.7 ps at
FF (run release-4, clock check). The partition's own mean latency at
its registers is 266.1 ps (core) and 155.1 ps (ring) at SS. Register pairs
across a partition's boundary differ by 13.0 to 19.3 ps on the core clock
and 2.3 to 10.8 ps on the ring clock at SS and FF (run release-4).

Resets are described in the Interface Specification, section 3. Both are
synchronized at the top and reach every unit of their domain through equal
register pipelines. The flip-flops have synchronous resets, because ASAP7's
scan flip-flops have no asynchronous one.

The modes are ``func`` and ``shift``. Full scan uses ASAP7 scan flip-flops,
with chains kept within one clock domain. Clock gates sit one per lane and one
per bank, and ``test_mode`` makes them transparent.

6 Floorplan
===========

6.1 Outline
-----------

Utilization at each level counts that level's own standard cells and macros
over its core area, less the hardened partitions and the keep-out. Both levels
start at 64%, and the outline follows from that at RTL freeze. With the
planning figure of 0.14 um2 a cell, a partition needs 65,000 x 0.14 = 9,100 um2
of cells and 4 x 1,556 + 4 x 234 = 7,161 um2 of macros, 16,261 um2 in all, so
25,400 um2 at 64% (167 x 152 um). The top's own cells (4,760 um2) and macros
(8 x 2,793 + 32 x 88 = 25,153 um2) need 46,700 um2 at 64%, beside the four
partitions (101,600 um2) and the keep-out (38 x 38 um), about 150,000 um2 in
all: 474 x 316 um at 3:2. The Floorplan document repeats these figures with
the measured areas.

6.2 Placement of the partitions
-------------------------------

The partitions sit in the four corners, TP0's in the reference orientation
(N) in the northwest, TP1's mirrored (FN) in the northeast, TP2's flipped (FS)
in the southwest and TP3's rotated (S) in the southeast. Each has its TP ports
on its outer edge at the die edge, and its miss, response and ring ports on
its inner edge. The eight banks fill a vertical spine of about 140 um
between the west and east pairs, in rows of three, two and three banks, each
bank's four tag ways forming a 2 x 2 block in its own column. The long runs
go vertically on M5 and M7 over the SRAMs. The channels between TP0 and TP2
and between TP1 and TP3 are plain and at most 12 um wide.

The keep-out (30 x 30 um plus a 4 um halo, centred 40% across and 55% up
from the southwest corner) lies in the spine's west part, beside the mouth of
the west channel. It takes no cells, macros, pins or M1 to M7 routing. The
west channel carries only the L2 port. The east channel brings the ring. The
partition's width must stay below 0.4 W less 19 um (170 um for W = 474 um), so
that the keep-out stays clear of TP0's and TP2's partitions.

6.3 Outline as built
--------------------

The outline as built is larger than this plan. Synthesis measured 76,433
cells in the partition and 35,613 in the top at RTL freeze, and at 64% the
spine's rows overfilled and the top did not route (Floorplan document,
section 2.3). The partition is 171.720 x 169.560 um (29,117 um2) and starts
at 64.4% at its floorplan; the die is 526.392 x 351.000 um (184,764 um2),
with channels of 10.152 um and partitions 172.584 um wide, and the top
starts at 47.3% (runs release-1 and ci-4, floorplan check). Three outlines
at the die-area goal of 170,256 um2 overflowed at global route (runs
outline-a1 to outline-a3). The partitions stand in the corners as planned,
and the banks' rows and columns are those of section 6.2 at the positions
that the Floorplan document, section 4.4, lists.

6.4 Layers and power
--------------------

Partitions route signals on M1 to M6, with M1 and M2 rails and M5 and M6
straps, and their power pins on the M6 straps. The top routes signals on M1 to
M7, and its M7, M8 and M9 grid is fed at bump points on M9. The static IR-drop
limit of 3% a rail is shared between the levels, because their drops add: 2.5%
at the top, which carries every partition's current from the bumps, and 0.5%
in the partition. The split follows the recorded figures of about 1.8% for
the spine's SRAMs at the top and about 0.2% within a partition. Bumps are
modelled as feed points along the straps under each pad.

The IR power of each macro at full rate is taken from section 4. SLVT cells
stay under 25% of the cells at each level, with LVT as the main flavour.

7 Latency
=========

An L0 miss that hits in its bank must return the line in at most 8 cycles,
counting registered ports and SRAM reads. The path has the seven registers of
the Interface Specification, table 8.1, so it takes 6 cycles. The farthest
bank sits about one spine height (316 um) from a partition's port. The relay
beside the partition and the bank's output register split that run into two
half-die wires on M7, each with a full cycle.

One lane's L0 tag lookup, from registered set index to registered hit way,
takes one cycle (section 2.1, edge 6).

8 Verification and sign-off
===========================

The interface is verified by the partition and top-level testbenches against
the reference model, which follows the Interface Specification. The miss
protocol and the L0 pipeline were model-checked before their RTL, as the
Protocol Models document records. The limits stand in the sign-off
configuration of each level, and the targets that the sign-off command does
not measure are covered by the project's own checks, listed with their
results in the README.
