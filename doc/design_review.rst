..
   ===========================================================================
   design_review.rst : review findings, fixes and covering tests
   ===========================================================================

######################
Design review results
######################

1 Findings on the plan
======================

The plan was reviewed before design work by reviewers who had no part in it
and had only the requirements and the plan. Each finding below was shown with
a failing case. The fix was made in the plan before the RTL, and the last
column names the test or run that covers it. A finding is closed when that
test passes on the current RTL or layout.

.. table:: Findings on the plan

   ==== ====================================================== ============== ===================================================== ===============================================
   ID   Failing case                                           Severity       Fix                                                   Covered by
   ==== ====================================================== ============== ===================================================== ===============================================
   R1   A lane holds a registered hit while the fetch port     data           victim chosen when the request enters the miss        partition bench run ``r1``; L0 pipeline model
        stalls; another lane's miss takes that way and its     corruption     register, skipping locked, reserved and held ways;
        fill lands before the read, so the fetch carries                      a request without such a way waits in its entry
        another line's key
   R2   Four lanes miss one line in one cycle and allocate     wrong data,    same-cycle compare between lanes; the lowest lane     partition bench run ``merge``; L0 pipeline
        four entries, four fills and up to four ways of one    throughput     allocates and the others park; an entry matches       model
        line                                                                  until one cycle after its tag is written
   R3   A request joins bank entry e in the cycle of e's fill; deadlock       no request joins e from the cycle its fill is         message model; top bench run ``wait_notify``
        the notify arrives before the partition waits for it,                 granted; such a miss gets RETRY and the repeat hits
        and the entry and its locked line leak
   R4   RETRY livelock: the last waiter's resend never wins    livelock       ``miss_resend`` on the miss port; resends win         top bench run ``flood``; message model
        while three partitions flood a bank whose miss table                  arbitration ahead of new requests
        is full
   R5   A request granted one edge before a fill reads the     data           the fill takes an arbitration slot, writes the tag    top bench run ``fill_race``; message model
        line array in the fill's write cycle                   corruption     at its grant edge and the line one edge later
   R6   Tag ways hold unknown words after reset, and an early  data           64-cycle tag clear after every core reset, RETRY      top bench run ``reset_first_access``; four-
        lookup gets a false DATA                               corruption     until it ends; reset length stated                    state simulation
   R7   A core reset alone breaks the L2 credit link           data           the core reset resets both ends; fills in flight      top bench run ``core_reset_l2``
                                                               corruption     are dropped and both counts restart
   R8   Fills stop L0 hits, so LANES lookups and a bank        target at      fill costs one partition cycle; one parked lookup a   workload runs of both benches (figures)
        request per clock cannot both hold in general          risk           lane served from the fill; two measured phases
   R9   Three banks with their tag ways beside them do not     top cannot be  tag ways as a 2 x 2 block in each bank's column;      top floorplan and the floorplan check
        fit the spine                                          placed         rows of about 96 um
   R10  170 x 150 um partitions leave 16 um channels           floorplan      167 x 152 um partitions, 12 um channels               floorplan check at every layout
   R11  An IR split of 2.0% and 1.0% fails at the top          sign-off       2.5% at the top and 0.5% in the partition; bumps as   IR analysis at both levels
                                                                              feed points under each pad
   R12  The L2 port's 305 signals cannot pass the west         unrouted nets  only the L2 port in the west channel, pins on M4 and  top global route at the floorplan
        channel past the keep-out                                             M6 at one-track pitch
   ==== ====================================================== ============== ===================================================== ===============================================

2 Second review
===============

A second reading of the plan against the requirements raised the cases
below. Each was checked against the design and settled in the Interface
Specification or the partition's rules before the RTL was written.

.. table:: Cases of the second review

   ==== ====================================================== ============== ===================================================== ===============================================
   ID   Failing case                                           Severity       Fix                                                   Covered by
   ==== ====================================================== ============== ===================================================== ===============================================
   S1   Five lines of one L0 set: four entries hold the four   deadlock       an entry takes its way when it is chosen for the      L0 pipeline model; partition bench run
        ways, the fifth waits in the single miss register and                 miss register; entries without a way wait in the      ``retry_wait_notify``
        blocks the resends that would free a way                              entry, so other entries' sends pass them
   S2   A hit found in the cycle its way is chosen as a        data           a hit registered at the edge that invalidates its     partition bench run ``victim_same_cycle``; L0
        victim is registered after the invalidation; a long    corruption     set and way is treated as a miss                      pipeline model
        fetch stall then lets the new line's fill overwrite it
   S3   Two descriptor writes in consecutive ring cycles: the  lost write     each ring request returns with a status; a node       partition bench run ``ring``; top bench run
        second finds the crossing busy and is lost; writes                    refuses a write while its crossing is busy or its     ``ring``
        during a core reset are taken                                         core side is in reset, and the sender repeats it
   S4   A lookup stalled in the miss check outlives the one-   wrong data     a lookup that stalls in the miss check repeats its    partition bench run ``park_full``; L0 pipeline
        cycle match window and allocates a second entry for a                 tag lookup and entry match before it may allocate     model
        line already filled, so one line sits in two ways
   S5   Rewritten metadata cannot be invalidated: L0 and the   stale data     FLUSH ring command; the partition drains, clears      partition bench run ``flush``; top bench run
        banks keep returning the old key                                      its L0 and sends a flush request (``miss_flush``) to  ``flush``; message model
                                                                              every bank, which drains and clears its tags
   ==== ====================================================== ============== ===================================================== ===============================================

Every testbench run named in the tables passes on the current RTL, in the
partition and top benches' sign-off runs of the function group (runs
signoff-tp-4 and signoff-top-4). The state of each finding on the current
layout is given in section 4.

The flush of case S5 adds the ``miss_flush`` port, the DONE response and the
ring status field to the plan, and is reviewed with the rest of those ports.

3 Review of the changes
=======================

The changes of section 2 (the flush, the ring status and refusal rules, the
partition's miss rules, the reset and credit rules) were reviewed against the
requirements and the plan documents alone. The findings and their fixes are
listed below.

.. table:: Findings on the changes

   ==== ====================================================== ============== ===================================================== ===============================================
   ID   Failing case                                           Severity       Fix                                                   Covered by
   ==== ====================================================== ============== ===================================================== ===============================================
   A1   One four-phase handshake cannot take a write every 3   wrong status   two request slots used in turn, each with its own     partition bench run ``ring``
        ring cycles, so the refusal windows stated for it                     handshake; the windows restated for them in the
        were wrong                                                            Interface Specification, section 6.3
   A2   A STATUS read just after a second FLUSH can return     stale status   the ring side reads STATUS as busy from the FLUSH's   partition bench run ``flush``
        the done flag of the first, from a copy up to 8 ring                  OK until the second snapshot after its acknowledge
        cycles old
   A3   A FLUSH merged into a busy one misses the banks that   stale data     a FLUSH while one is busy restarts the sequence at    top bench run ``flush``
        already answered DONE, though another partition has                   the drain, and the drain waits for the flush
        refetched a line since                                                requests in flight
   A4   The L2 credit restart had no start cycle at the pins,  hang           the first edge at which the block counts credits and  top bench run ``core_reset_l2``
        so a fabric could return its credits before the                       pulses fill credits is stated from the pin
        block's link left reset
   A5   Reset rules were stated for the logic, 5 cycles        wrong test     reset timing at the top pins stated (Interface        top bench run ``resets``
        behind the top pins                                    outcome        Specification, section 3.2)
   A6   The REFUSED rule for a core reset ignored the 2 to 3   lost write     the rule is stated from the ring side's view, with    partition bench run ``resets``
        ring cycles in which the ring side has not yet seen                   both windows
        the reset
   A7   The partition's miss rules were not in the plan, and   wrong test     rules stated in the Partition document and the        partition bench run ``retry_wait_notify``
        "requested at most once" contradicted RETRY                           Interface Specification, section 5.6 reworded
   ==== ====================================================== ============== ===================================================== ===============================================

The review also named rules that a testbench needs and the documents left
open (the fields of a flush request and its response, when a bank's flush
record ends, a FLUSH across a core reset, the count of a lookup that hits on
its repeated tag lookup, the credit of a discarded fill). Each is now stated in
the Interface Specification.

4 State of the findings
=======================

The state of every finding is listed below, on the layouts of the runs
named (budget-4 and route-4 unless another run is named). "Closed" means that the covering test or run
named passes; "open" names the figure that misses and the row of
``signoff/pending`` that holds it. The protocol models (``make model``)
run outside CI and do not read the RTL; the state rests on the bench runs
and layout runs named.

.. table:: State of the findings

   ============ ======== ========================================================================
   ID           State    Run and figure
   ============ ======== ========================================================================
   R1, R2       closed   partition bench runs ``r1`` and ``merge`` (signoff-tp-4, bench group)
   R3 to R7     closed   top bench runs ``wait_notify``, ``flood``, ``fill_race``,
                         ``reset_first_access`` and ``core_reset_l2`` (signoff-top-4, bench
                         group); four-state runs of both levels (ci-4)
   R8           closed   4.000 lookups per clock in the partition (signoff-tp-4), 4.000 bank
                         requests and 4.000 lookups per clock of the lowest partition on the RTL
                         (signoff-top-4) and on the routed netlists (sustained-net-4)
   R9           closed   each bank's tag ways stand as a 2 x 2 block in its column (Floorplan
                         document, section 4.4); the floorplan check's items pass (figures-4)
   R10          changed  the partitions are 171.720 x 169.560 um and the channels 10.152 um
                         (Floorplan document, section 2.3); the channel and partition width
                         items pass (figures-4)
   R11          open     on eco-7g the flat die drops 2.36% on VDD and 2.23% on VSS against 3%,
                         the top's own cells 1.88% and 1.92% against 2.5% (flat-ir-7, ``make
                         flat-ir``); the sign-off's figure, 2.72% and 3.16%, lies at the one
                         node that its analysis gives each partition, and stays open as a tool
                         item (signoff-top-7); within 0.5% in the partition (signoff-tp-7b);
                         row ``mau:ir``
   R12          closed   the routed top has no router violation in the west channel, and the
                         trial route at the floorplan leaves no marker there (checks-7g)
   S1 to S5     closed   partition bench runs ``retry_wait_notify``, ``victim_same_cycle``,
                         ``ring``, ``park_full`` and ``flush`` (signoff-tp-4); top bench runs
                         ``ring`` and ``flush`` (signoff-top-4)
   A1 to A7     closed   the bench runs of the third table (signoff-tp-4 and signoff-top-4)
   ============ ======== ========================================================================

The floorplan's topology has not changed since these reviews. The three
outlines tried at the die-area goal (runs outline-a1 to outline-a3) kept
what stands where, narrowing the west channel, the spine or the margins, and
none was kept, since each overflowed at global route; so no review of a
changed plan was held. The port buffers, the partitions' clock balance and
the bump feed points of the current layout change no unit or interface.

