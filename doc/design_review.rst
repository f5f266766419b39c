..
   ----------------------------------------------------------------------------
   design_review.rst
   Plan review findings and their coverage
   ----------------------------------------------------------------------------

=======================
MSRX plan review
=======================

1 Findings
==========

The plan was reviewed by readers who had only the requirements and the plan,
and who worked concrete cases through it. Each finding below gives the failing
case, its severity, the fix now in the specification or the reason for none,
and the test or run that covers it. Partition bench runs are named
``port:RUN`` and top bench runs ``top:RUN``.

.. table:: Review findings

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   O1    Per-port queues ahead of the crossbar block at   high      crossbar writes each update straight into its   ``top:workload_uniform``,
         their heads: 2.13 updates per cycle at                     bank's pending table, four per cycle            ``top:workload_one_sa``
         saturation, below 2.4
   O2    Window advance underflows on a new SA            high      as R1                                           as R1
   O3    No lookup stall, so queue depth sets the head    high      as R3                                           as R3
         rate
   O4    Late drops and verdict updates reach             high      16-entry FIFO with a registered nearly-full     ``port:review``
         ``cnt_send`` together for 14 cycles                        flag that stalls heads and verdicts
   R1    ``pn + 1 - window`` wraps to 2^64 - 62 on a      high      candidate in 65 bits, held at zero              ``port:review``, model self-test
         fresh SA, so every later frame is late
   R2    Verdicts of an SA's old owner advance the        high      window write records a fence; older verdicts    ``port:fences``, window model
         re-installed SA's window                                   are stale
   R3    At depth 4 a stall-free lookup loses             high      whole-lookup stall on a registered nearly-full  ``port:stalls``,
         descriptors or runs at 50%                                 flag, read data held across a stall             ``make bench-depths``
   R4    An AHB write right after the bus reset is        high      ``ahb_hresetn`` used directly, released by the  ``top:resets``
         acknowledged and lost                                      bus synchronously
   R5    Reset clears flop state but not the macros;      medium    row valid bits in flops; counters cleared       four-state check, ``port:reset``
         stale rows still hit                                       after reset; sticky reset status bit
   B1    A window copy of four stacked macros is taller   high      two stacks of two per copy, copies facing       partition floorplan run
         than the partition                                         across two replay columns
   B2    One SA per port overloads a single-port bank     high      merging pending table of at least four rows     ``top:workload_one_sa``
   B3    No rows between the die edge and the             medium    5 um edge strip and rows in the notch channel   top floorplan run
         partitions for port buffers and hold repair
   B4    Area allowance for the tree and repair too       low       20% growth budgeted                             partition utilization at
         small                                                                                                      placement
   B5    Two counts wrong (512 write pins, 98 AHB bits)   low       corrected                                       none needed
   ====  ===============================================  ========  ==============================================  ================================

2 Second review
===============

A second reading of the plan found the cases below. Each has a test that was
run on the design.

.. table:: Second review findings

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   S1    The fence counts only descriptors already        high      fence stays open until every head that read     ``port:fences``, window model
         issued; old descriptors still in the queue or              the old window has left stage 8
         lookup advance the new SA's window
   S2    The final late check has no output, so a         high      per-port result output (``res_valid``,          ``port:review``
         replay that passed the early check is                      ``res_accept``), one per verdict in order
         released
   S3    After ``ahb_hresetn`` alone an old               high      outstanding flag per port that only ``rst_n``   ``top:cdc_reset_sweep``
         ``cfg_done`` answers a new request                         clears; the old answer is discarded
   S4    Asynchronously asserted resets reach             high      both edges of every reset synchronized,         ``top:resets``, crossing check
         synchronous-reset flops between clock edges                minimum lengths from the slower clock
   S5    Constant-AN numbering uses two counter banks     high      bank is an XOR of SA fields and port            ``top:workload_const_an``
         and halves the update rate
   S6    A fifth window write waits on a stalled engine   high      refused at once with an ERROR response          ``port:fences``, ``top:ahb_errors``
         and hangs the bus
   ====  ===============================================  ========  ==============================================  ================================

3 Findings during implementation
================================

The cases below were found by the protocol models, the benches and the
sign-off runs after the plan was fixed. Each changed the specification or
the design, and each has a test or run.

.. table:: Implementation findings

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   M1    A window read three cycles after a good verdict  high      V3 also forwards the result written on the      window model, ``port:models``
         on the same SA returned the old LAPN, because              edge of its own copy B read
         the write and the read met on one edge
   M2    A refused window write that waits for a fence    high      refused at once with ERROR (as S6)              message model, ``port:models``
         holds the verdict slot, and the verdicts that
         would expire the fence never enter
   M3    A late head leaving stage 8 on the edge a        medium    the head is ordered before the write; the       window model, ``port:models``
         window write is handled was compared with the              fence covers it
         new window
   I1    The counter FIFO of 8 entries cannot hold the    high      16 entries, nearly full at 8                    ``port:review``, FIFO assertion
         updates of verdicts already accepted when its
         registered flag rises
   I2    ``ahb_hresetn`` entered a ``clk`` synchronizer   medium    the bus reset crosses from an ``hclk``          crossing check at sign-off
         directly, so its hold check had to be dropped              register
   I3    A window write cut by ``rst_n`` took effect but  low       outcome stated as undefined, since software     ``top:cdc_reset_sweep``
         answered ERROR                                             re-installs the tables after a reset
   I4    Fed at its bumps, the top's grid dropped 17%:    high      pins at the top's M7 crossings every 5.4 um,    sign-off ``ir`` at both levels,
         the analysis drew each partition pin strap's               1.8 um M8 and M9 straps every 5.6 um, 16 um     ``check-drop-sum``, run R11
         current at its middle, and 1.6 um M8/M9 straps             bump pads
         every 25 um could not spread 0.58 A
   I5    The interface said that ``rst_n`` clears the     low       the text now names the stash valid bits, and    not tested: no run reads a stash
         stash, while the stash keys and policies have              says that keys and policies keep their          entry that a reset left
         no reset                                                   contents, as the key and policy memories do     unwritten
   ====  ===============================================  ========  ==============================================  ================================

4 Findings after release 1.0
============================

The case below was found after release 1.0 and is fixed in release 1.1. IEEE
Std 802.1AE, as amended for extended packet numbering by IEEE Std 802.1AEbw,
asks for a nonzero PN field only under a suite without extended packet
numbers.

.. table:: Findings after release 1.0

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   P1    In release 1.0 an XPN SA's head with PN field    high      PN field checked at stage 5 after the policy    ``port:pn_zero``,
         0 gets no descriptor. The parse drops it as                read, and a head with PN field 0 dropped and    model self-test
         malformed, so a good frame is lost each time               counted in ``BAD_TAG_COUNT`` only under suite
         the low half of its PN passes 0, about every               0 or 1
         7 s at one port's minimum-frame rate
   ====  ===============================================  ========  ==============================================  ================================

5 Review of the release 1.2 plan
================================

The plan for release 1.2, which repairs the top's hold at its cause, was
reviewed against the requirements before layout. Its findings are listed
below with the test or run that covers each.

.. table:: Findings on the release 1.2 plan

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   T1    The top holds 25,126 placed cells besides hold   medium    Hold buffers bounded by the cell target, about  Tree stage of run R16 (func
         buffers, so 3,000 hold buffers would take it               1,870; the functional repair with the kit's     repair measured first); cell
         to 28,126, over the 27,000 target, and release             hold buffers measured at the tree stage first   table by kind of run R18
         1.1's functional repair alone has 1,913
         buffers off scan inputs
   T2    Removing every shift-mode data-pin hold check    medium    A shift-mode check may go only where the        Shift-mode sign-off hold of run
         because ``scan_en`` is 1 leaves the capture                functional mode times the same launch clock,    R18 on those groups; constraints
         cycle untimed on the clk to hclk paths of                  capture clock and logic; the crossings and the  document, section 6 (no check
         ``ahb_cdc`` and on the ``scan_mode`` reset                 reset bypass stay repaired in shift mode        removed)
         bypass, which no other mode times
   T3    Fewer hold buffers raise the SLVT share by the   low       SLVT share listed among the targets             Layout targets check of the SLVT
         ratio of the cell counts; more than 9,450 SLVT                                                             share at the top, run R18
         cells would break the 35% limit at 27,000
   ====  ===============================================  ========  ==============================================  ================================

6 Review of the 1.1 GHz grade plan
==================================

The plan for the 1.1 GHz speed grade of release 1.3 was reviewed against the
requirements and its locked limits before layout. Its findings are listed
below with the test or run that covers each. The crossing bound, the clock
entries and their modes, the macro power and the drop shares were worked
through as well, with no fault found.

.. table:: Findings on the 1.1 GHz grade plan

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   G1    The grade's limits first scaled the port         high      Budgets kept at 450 ps and 350 ps at the top,   Top sign-off slack of the grade
         budgets with the period (MAC heads 409 ps,                 and the partition's derived from them as for    at the ``gcm*`` and ``mac*``
         engine ports 318 ps). The budgets stand for                1.0 GHz (constraints document, section 7)       ports and the flat check, run
         the MAC's and the engine's own delay, which do                                                             R20
         not shrink, so the engine ports, 28 ps short
         at 0.909 ns on release 1.2's paths, would have
         passed
   G2    The limits bound only the die area, so a top     medium    Frozen check at both levels of the grade        Frozen check at both levels and
         without its notch, a turned partition or a                 against release 1.2's final DEF (ports, pins,   the LEF comparison of ``make
         moved pin measures the same area and passes                pin order and outline); each level's LEF        signoff``, run R20
                                                                    compared with release 1.2's byte for byte
   ====  ===============================================  ========  ==============================================  ================================

7 Review of release 1.3
=======================

Release 1.3 was reviewed against the requirements after its release run
(R20). Its findings are listed below with the test or run that covers each.

.. table:: Findings on release 1.3

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   F1    The 1.1 GHz grade keeps +4.3 ps of flat setup    medium    The partition meets the hold of its own inputs  Flat timing of run R22
         at the engine ports. The partition's view asks             against a minimum arrival budget derived from
         for about 114 ps of hold after the clock at                the top
         ``desc_ready``, so the top puts two kit hold
         buffers (about 91 ps at SS) ahead of it
   F2    The README has grown to 10,900 characters and    low       Cut to about 8,000 characters with one target   none needed
         repeats what other documents give                          table, a column per grade
   F3    The counter memories' clock tolerance of 50 ps   low       Derived from the setup slack of the memory      ``check-clock-spread``,
         is stated without its reason                               paths in run R20. The check reads each          ``check-clock-spread-bad``
                                                                    register file clock pin behind its gate
                                                                    against its aim at each corner and mode
   ====  ===============================================  ========  ==============================================  ================================

8 Review of the release 1.4 plan
================================

The plan for release 1.4, which gates the register file clocks to cut the
block's power, was reviewed against the requirements before layout. Its
findings are listed below with the test or run that covers each. Run R22
is the release run of release 1.4.

.. table:: Findings on the release 1.4 plan

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   H1    The kit's x1 gate drives a register file's       high      x8 gate (``ICGx8DC_ASAP7_75t_R``). The gates    Sign-off slew and slack, clock
         25 fF clock pin with 357 ps of transition at               are part of the tree, on a branch of their own  spread check of each macro
         SS, past the 320 ps limit. A tree that took the            balanced to the register files' aim             against its aim, the timing
         gate as a sink would clock the macros 150 to                                                               view's clock latency against
         180 ps late, and the register file read group,                                                             release 1.3's, window read
         +62.4 ps at 1.1 GHz in R20, would fall to about                                                            cycle at SS, run R22
         -117 ps
   H2    A gate on each counter SRAM clock would lose     high      The counter SRAMs stay ungated                  Top sign-off slack, clock spread
         the memories' 100 ps clock advance, which keeps                                                            check of the memories' advance,
         their input hold off the data paths, to save at                                                            hold buffer count at the top,
         most about 4 mW                                                                                            run R22
   H3    The wrappers' new ``scan_en`` reaches no unit,   low       ``scan_en`` taken from the partition's port.    Locked benches, the register
         so the gate model's ``ENA | SE`` is unknown,               The proofs read the gate wrapper and its        file gate equivalence proof
         the proofs stop at elaboration and mutants of              model. Gate-enable mutants are listed as        (``regfile_gate``), mutation
         a gate enable are functionally equal to the                equivalent, and the power figure covers them    report
         design
   ====  ===============================================  ========  ==============================================  ================================

9 Review of release 1.4
=======================

The findings below on release 1.4 (run R22) are answered in release 1.5,
each with the test or run that covers it. Run R23 is the release run of
release 1.5.

.. table:: Findings on release 1.4

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   I1    The ``head_in_run`` proofs stopped running in    medium    Both copies read release 1.3's ungated          ``make proofs`` (``head_in_raw``)
         release 1.4: the gated clocks stop them at                 wrapper, on the ground of the gate proof,       and ``make proof-status``
         elaboration                                                which shows the gated wrapper equal to it in    (``head_in_valid``,
                                                                    read data and rows on every step. The ground    ``head_in_prove``) on the
                                                                    is stated in the proof file and the             release commit, run R23
                                                                    verification document, section 6
   I2    R22's ``make proofs`` ran on a commit whose      low       The release commit holds every file that the    Run R23: ``make release`` on
         proof target did not yet hold the gate proof               release run uses, and later commits change      commit 654336c, whose
                                                                    documents only                                  ``make proofs`` holds the gate
                                                                                                                    and ``head_in_raw`` tasks
   I3    R22 filled the disk after ``make signoff``, and  medium    ``make signoff`` checks first that the build    ``space-check-bad`` (a CI step),
         its hand-off, tables and picture were run                  folder's file system has the 25 GB that a       run R23 (``make release``, no
         again by hand, one hand-off at 4 threads                   whole run needs (run R22's figure) and stops    step by hand)
                                                                    with both figures otherwise. ``make release``
                                                                    runs every step of a release with 8 threads
   I4    The partition's ``clk`` pin load rose from 1.4   low       The layout is kept. The integration notes       Integration notes, section
         to 13.4 fF, since the gates' root buffer hangs             give the pin's load and the transition that     8.5; releases document, known
         on the port net                                            the top must deliver there, and the releases    weaknesses of release 1.5
                                                                    document lists the load as a weakness
   ====  ===============================================  ========  ==============================================  ================================

10 Review of the release 1.6 plan
=================================

The plan for release 1.6, one clock entry buffer beside the partition's
``clk`` pin, was reviewed by a reader who had the requirements and the plan
only. The findings below are answered in release 1.6, each with the test or
run that covers it. Run R24 is its release run; the tree-stage figures are in
its run record.

.. table:: Findings on the release 1.6 plan

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   K1    An entry buffer that adds its delay to the       high      The entry buffer takes the place of the         Tree-stage measurement of both
         pin-to-register latency shifts every port                  register tree's root, and the gate branch's     levels of both grades (run
         budget, so that the 1.1 GHz ``desc_ready``                 root moves beside the tree's first level, so    R24); partition view latency
         hold repair costs the flat setup path                      that the entry drives one trunk. The            against R22's; partition and
                                                                    registers' latency from the pin stays within    flat sign-off
                                                                    3.7 ps of R22's at SS and FF, so no budget is
                                                                    derived again
   K2    Setup and hold of the 1.1 GHz ``desc_ready``     high      Targets as bands of 5 ps about R22's figures;   Releases document, section 1
         path move in opposite directions with the                  every figure outside its band, either way, is   (figure table of run R24
         partition clock                                            listed with its cause                           against R23)
   K3    Making up the entry's delay at the top would     high      The top's tree is built over release 1.4's      Run R24: the top's tree stage
         move every top-port path                                   partition view, so that its branches are        equals R22's by checksum, and
                                                                    release 1.4's (checksum of the tree stage's     the measurement of every
                                                                    DEF). A stage over the new views then brings    boundary group at 3_1_views
                                                                    each partition's registers back to their
                                                                    tree-stage arrival by a leaf resize and at
                                                                    most one buffer
   K4    One stated transition from the slowest corner    medium    The sign-off rejects a stated transition on a   ``make check-clock-pins`` on
         overstates the FF latency and a check above                clock port, so ``clk`` keeps its driving cell,  the top's final layout, at
         the figure passes at FF by construction                    which now gives 15.3 to 17.0 ps at SS and 7.7   each corner and mode, and
                                                                    to 8.1 ps at FF. The integration notes promise  ``check-clock-pins-bad``
                                                                    a range of 6.0 to 25.0 ps, and the check fails
                                                                    where a delivered edge at any corner lies
                                                                    outside it, on either side
   K5    Hanging the partition pins one level higher      low       No branch point moves: the top's tree is        Top and flat sign-off slack of
         adds OCV pessimism on the top-to-partition                 release 1.4's, and only the leaf of each        run R24
         paths                                                      partition pin is resized or given one buffer
   ====  ===============================================  ========  ==============================================  ================================

11 Review of release 1.5
========================

The finding below on release 1.5 (run R23) is answered in release 1.6.

.. table:: Findings on release 1.5

   ====  ===============================================  ========  ==============================================  ================================
   Case  Failing case                                     Severity  Fix                                             Covered by
   ====  ===============================================  ========  ==============================================  ================================
   J1    ``head_in_valid`` and ``head_in_prove`` were     medium    One further attempt at each, on the cone of     ``make proofs``
         undecided after 60 minutes each                            ``run`` with free stand-ins for the units       (``head_in_cone_prove``) in run
                                                                    that only read the cone's registers: the        R24; verification document,
                                                                    unbounded task passed by k-induction (smtbmc    section 7
                                                                    z3, 31 s); the bounded one reached step 14 of
                                                                    24 in 75 minutes and stays undecided, as do
                                                                    ``head_in_valid`` and ``head_in_prove``
   ====  ===============================================  ========  ==============================================  ================================
