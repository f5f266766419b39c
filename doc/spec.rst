..
   ----------------------------------------------------------------------------
   spec.rst
   MSRX design specification
   ----------------------------------------------------------------------------

==========================
MSRX design specification
==========================

1 Design
========

MSRX is the MACsec ingress secure-channel lookup and replay checker for one
group of four 400GbE receive ports, built in ASAP7 at 1.0 GHz. Each port
parses the SecTAG of a 256-bit frame head, finds the secure channel (SC) by
its 64-bit SCI in a hashed exact-match table, maps the association number
(AN) to one of 256 secure associations (SAs), recovers the 64-bit extended
packet number (XPN), drops late frames and issues an 80-bit descriptor to an
AES-GCM engine outside the block. The engine answers in order with a 73-bit
verdict. On each verdict the port gives a release or discard result for the
frame, advances the SA's replay window and sends one counter update to the
top, which keeps per-SA OK and drop counters and the AHB-Lite register and
table port.

Each port sustains one frame head and one verdict per cycle. A 400GbE port
at minimum frame size needs 0.6 of each. The ports, formats, registers and
ordering rules are given in the interface specification. This document gives
the structure, the pipelines, the memories, the clocks and resets, power and
test.

The design has two levels. ``msrx_port`` is hardened once and placed four
times as ``u_port0`` to ``u_port3``. ``msrx_top`` holds the counters, the
register port and the four partitions.

.. table:: Levels

   ============  ==========================  =======  ===========================  ============================
   Level         Instances                   Macros   Planned size (placed cells)  Release 1.2 (run R18)
   ============  ==========================  =======  ===========================  ============================
   msrx_port     ``u_port0`` to ``u_port3``  12 each  about 22,000                 20,049
   msrx_top      one                         8        about 26,500 of its own      26,469 of its own
   ============  ==========================  =======  ===========================  ============================

Sizes count placed cells: the standard cells of the final layout without
fill, decap and tap cells, as the sign-off command's ``placed_cells`` counts
them. Release 1.2 (run R18) places 20,049 in each partition and 26,469 at
the top, 106,665 in all. The top's own cells from synthesis are 18,509, and
the layout flow adds the rest: 4,184 slew, load and fanout buffers, most of
them on nets into or over the partitions and memories, 1,855 port buffers,
1,249 hold buffers, 437 setup repair cells and 235 clock buffers. The top's
planned size is therefore corrected to about 26,500 placed cells, and the
block's to about 107,000. Releases 1.0 and 1.1 placed 36,696 at the top,
11,570 of them hold buffers, until release 1.2 repaired the top's hold at
its cause. Section 4.5 of the floorplan document lists the placed cells of
both levels by kind.

2 Memory release
================

The memory release withdraws the two-port ``fakeregfile_128x64`` on which the
architecture was frozen. The window memory moves to the two-port
``fakeregfile_64x64`` at unchanged latencies. The flow builds a run-time copy
of the ASAP7 platform without the withdrawn macro's LEF, Liberty, GDS and
Verilog, and every stage reads that copy, so an instance of it cannot link.

2.1 Memory map
--------------

The memories of the frozen and the rebanked design are listed below. Counts,
bits and areas are per partition, except for the SA counters, which are in
the top. A macro's area is its outline from the SIZE of its LEF, taken for
``fakeregfile_128x64`` from the installed ASAP7 kit.

.. table:: Rebanked memory map

   ===============  ======  ======================  =====  ============  ======  ==========  ===========  ================  ===================
   Memory           Design  Macro                   Count  Words x bits  Bits    Area (um2)  Total (um2)  Bank              Row
   ===============  ======  ======================  =====  ============  ======  ==========  ===========  ================  ===================
   SC keys          frozen  ``fakeregfile_64x64``   2      64 x 64       8,192   234.080     468.160      hash bank 0 or 1  hash row, 6 bits
   SC keys          new     ``fakeregfile_64x64``   2      64 x 64       8,192   234.080     468.160      hash bank 0 or 1  hash row, 6 bits
   SC policies      frozen  ``fakeregfile_64x64``   2      64 x 64       8,192   234.080     468.160      hash bank 0 or 1  hash row, 6 bits
   SC policies      new     ``fakeregfile_64x64``   2      64 x 64       8,192   234.080     468.160      hash bank 0 or 1  hash row, 6 bits
   Window copy A    frozen  ``fakeregfile_128x64``  2      128 x 64      16,384  280.896     561.792      ``sa[7]``         ``sa[6:0]``
   Window copy A    new     ``fakeregfile_64x64``   4      64 x 64       16,384  234.080     936.320      ``sa[7:6]``       ``sa[5:0]``
   Window copy B    frozen  ``fakeregfile_128x64``  2      128 x 64      16,384  280.896     561.792      ``sa[7]``         ``sa[6:0]``
   Window copy B    new     ``fakeregfile_64x64``   4      64 x 64       16,384  234.080     936.320      ``sa[7:6]``       ``sa[5:0]``
   SA counters      frozen  ``fakeram7_128x64``     8      128 x 64      65,536  361.152     2,889.216    XOR map, 3 bits   ``{port, sa[7:3]}``
   SA counters      new     ``fakeram7_128x64``     8      128 x 64      65,536  361.152     2,889.216    XOR map, 3 bits   ``{port, sa[7:3]}``
   ===============  ======  ======================  =====  ============  ======  ==========  ===========  ================  ===================

A key and its policy share a bank and row. Both banks are read for every
head, at the rows that the hash of the interface specification (section 3.4)
gives. A window copy holds 256 SAs, and the counter bank is the exclusive-OR
map of the interface specification (section 7).

The totals are listed below. Bits are the same in both designs.

.. table:: Memory totals

   ===============  =============  ===========  =======  =================  ===============
   Level            Frozen macros  New macros   Bits     Frozen area (um2)  New area (um2)
   ===============  =============  ===========  =======  =================  ===============
   One partition    8              12           49,152   2,059.904          2,808.960
   Four partitions  32             48           196,608  8,239.616          11,235.840
   Top              8              8            65,536   2,889.216          2,889.216
   Block            40             56           262,144  11,128.832         14,125.056
   ===============  =============  ===========  =======  =================  ===============

Four ``fakeregfile_64x64`` take 374.528 um2 more than two
``fakeregfile_128x64``, so each partition gains 749.056 um2 of macro area and
the block 2,996.224 um2.

No macro is reset. The 128 bank row valid bits and the four-entry stash are
flip-flops, so ``rst_n`` empties the SC table at once. The counter rows are
cleared by the top after each reset.

The register file returns the old data when a row is read and written on the
same edge, and holds its read data while the read enable is low. The
single-port SRAM leaves its read data unchanged on a write. The simulation
models in ``models/`` follow these rules.

2.2 Window read cycle
---------------------

The frozen design selected between two window banks by ``sa[7]``. The new
design selects among four by ``sa[7:6]`` in the same stage, which is stage 6
of the lookup for copy A and stage V2 of the verdict pipeline for copy B.
``make check-window-path`` times the read cycle of every window macro at SS,
from its read clock through its read data and the select to the capture
register, and fails on a negative slack. It writes the tables below, which
are for the final partition layout of run R22 (release 1.4) at 1.0 GHz. From
release 1.4 each macro's read clock comes through its clock gate, so the
clock arrivals below include the gate, and the bank select reaches the
gate's enable as well as the macro's: that enable's clock gating check kept
+251.1 ps of setup at SS in the same run (window read gates, releases
document, section 1.3).

.. include:: window_read.rst

The 1.1 GHz grade's partition of the same run gives the tables below.

.. include:: window_read_g1100.rst

No frozen layout exists, so the frozen figures are estimates. The withdrawn
``fakeregfile_128x64`` Liberty of the installed ASAP7 kit was read in a
separate timing session. Its read clock to output is 218 ps at every clock
slew and load, as for ``fakeregfile_64x64``, so the macro term is the same in
both designs. The estimate drops the first select cell of each present path,
which is one level of the select, and keeps the clock arrivals, the setup,
the other cells and the wire delay as measured. Keeping the wire delay
assumes that a frozen macro's read data runs as far to its capture register
as the present one's. One cell is the most that halving the select can save.
Where a path has only two cells, a 2:1 select may well have needed two levels
as well, so the frozen slack is an upper bound.

3 Port partition
================

3.1 Units
---------

The partition contains the units below, in data-flow order.

.. table:: Port units

   =================  ============================================================
   Unit               Function
   =================  ============================================================
   ``head_in``        head input register and ready generation
   ``sectag_parse``   EtherType, TCI, AN, short length, 32-bit PN field, SCI,
                      malformed check on all but the PN field
   ``sc_hash``        the two 6-bit bank rows of the SCI
   ``sc_lookup``      key and policy read in both banks, row valid bits, stash,
                      hit select, AN to SA
   ``replay_check``   drop of a PN field of 0 under suites 0 and 1, window copy A
                      read, XPN recovery, late check, descriptor
   ``desc_queue``     ``DESC_DEPTH`` entries, output register, nearly-full flag
   ``replay_update``  verdict pipeline, window copy B, forwarding, compare,
                      advance, write of both copies, fences, results
   ``cnt_send``       merges late drops and verdict outcomes into one update
                      stream through a FIFO, counts credits
   ``port_regs``      configuration decode, registers, counters, table access
   =================  ============================================================

3.2 Lookup pipeline
-------------------

The lookup runs from the edge that accepts a head to the cycle in which its
descriptor is valid at ``desc_valid``. The stages are listed below.

.. table:: Lookup stages

   =====  ==================================================================
   Stage  Work
   =====  ==================================================================
   1      head register, field extraction, malformed check
   2      SCI select, both hash rows, stash compare
   3      key and policy macro read in both banks
   4      key compare with the row valid bits, hit select, policy registered
   5      SA from the AN, PN field 0 drop under suites 0 and 1, window copy
          A address
   6      macro data through the 4:1 bank select, registered
   7      XPN recovery from the LAPN
   8      late check, descriptor build, queue write
   9      queue output register, ``desc_valid``
   =====  ==================================================================

The lookup latency is therefore 9 cycles against a limit of 10. The lookup
stalls as a whole on a registered stall, set when the queue has two or fewer
free entries or when the counter FIFO is nearly full. The read data of every
macro is held across a stall.

A key or policy read needs the read port of the table macros for one edge
after which stage 4 uses no read data. It lowers ``mac_head_ready`` for one
cycle, which empties stage 1, and takes the first such edge: a bubble moving
into stage 4, an empty stage 1 in a running cycle (stages 1 to 3 then hold
for that edge and stage 4 takes the bubble), or the first edge of a stall of
two cycles or more, after which stage 4's rows are read again. One of these
comes within three cycles whatever the stalls do. With ``desc_ready`` high
the head rate is one per cycle at every depth from 4 to 16, and the depth sets
only how long a cipher stall is absorbed.

A PN field of 0 is malformed only under the 32-bit suites 0 and 1, and the
suite is known only after the policy read, so such a head is dropped in stage
5 rather than at parse. It reads no window, sends no counter update and adds
one to ``BAD_TAG_COUNT``. A head that stage 1 finds malformed can be counted
on the same edge, and the count then adds two. The dropped head leaves a
bubble, so no other head is delayed.

3.3 Verdict pipeline
--------------------

The verdict pipeline accepts one verdict per cycle.

.. table:: Verdict stages

   =====  ==================================================================
   Stage  Work
   =====  ==================================================================
   V1     verdict register, copy B read
   V2     bank-selected LAPN and end bit registered, candidate
          ``pn + 1 - window`` in 65 bits, held at 0 when negative
   V3     the loop: current LAPN by forwarding, classification, advance
          ``max(current, candidate)``, result registered
   V4     write of copy A and copy B, counter update, result output
   =====  ==================================================================

The loop from one result register back to the next compare and select is one
cycle. The current LAPN is the newest in-flight result for the same SA if
there is one, else the value read. Forwarding covers every update whose write
is not yet visible to a read already issued, including a write on the same
edge as the read. The write data is 64 bits into eight macros, 512 pins, so
the result register is duplicated per copy and placed between the copies.

A LAPN of 2^64 does not fit the macros' 64 bits. It is stored as 2^64 - 1
with the SA's end bit set, one of 256 flip-flops that are written with both
copies and read on the same edges as each copy, so the loop and the late
checks work in 65 bits. A window write clears the bit.

Copy A is read only by the lookup. Both copies are written on the same edge,
the 4th after the verdict is accepted, so a head that reads copy A on edge
``e`` sees every verdict accepted up to edge ``e-5``. LAPN only grows between
window writes, so a stale read can let a late frame past the early check but
never drops a good one. The verdict-side check is final, and its result
output tells the receiver to discard a late frame.

3.4 Fences
----------

A window write from the register port re-installs an SA while descriptors
built from the old LAPN may still be in the lookup, in the queue or at the
engine. Descriptors and verdicts are numbered by 16-bit counters. The write
records a fence for the SA. The fence stays open, following the descriptor
count, until every head that read copy A on or before the write's edge has
left stage 8, and then freezes. Verdicts of that SA numbered below the fence
are stale: they update neither the window nor the counters, only the port's
stale-verdict counter, and their frames are discarded. A fence expires when
the verdict count reaches it. The numbering assumes fewer than 32,768
descriptors outstanding at the engine. The fence table has four entries, and
a fifth window write is refused with an error so that the bus never waits on
the engine.

4 Top level
===========

The top contains the AHB-Lite slave ``ahb_slave`` (hclk), which also keeps one
request that timed out before the crossing took it, the clock crossing
``ahb_cdc`` (a four-phase request and acknowledge handshake with held data),
``reg_decode``, the counter crossbar ``cnt_xbar`` with four 16-entry credit
queues, eight ``cnt_bank`` merging read-modify-write engines, the reset
synchronizers and the four partitions.

A single-port ``fakeram7_128x64`` read-modify-write takes two cycles, so a
bank retires at most 0.5 updates per cycle to distinct rows. One SA at the
minimum-frame rate sends 0.6 per cycle. Each bank therefore holds a pending
table that accepts up to four updates per cycle and merges updates to one row
into a single write-back. The crossbar delivers each port's update straight
into its bank's pending table, so no update waits behind another port's
update for a busy bank. Per-port queues that blocked at their heads would
retire about 2.1 updates per cycle at saturation, below the 2.4 needed.

The counter bank and row follow from the global SA number as given in the
interface specification. The exclusive-OR bank map spreads constant-AN
numbering and strides of powers of two over all eight banks.

5 Clocks and modes
==================

The clocks and modes are listed below.

.. table:: Clocks

   ========  ===========  ==========  =======================================
   Clock     ``func``     ``shift``   Domain
   ========  ===========  ==========  =======================================
   ``clk``   1.000 ns     10.0 ns     ports, counters, clk side of crossing
   ``hclk``  2.000 ns     10.0 ns     AHB slave, hclk side of crossing
   ========  ===========  ==========  =======================================

The two clocks are asynchronous. The only crossings are the handshake and
held data of ``ahb_cdc`` and the reset synchronizers. Each crossing path is
bounded by a maximum delay of at most one ``clk`` period. ``clk`` enters at
the outer edge of the short arm and is balanced across the four partitions'
clock pins, the top's registers and the eight counter macros, using each
partition's clock latency from its timing view.

6 Resets
========

Every register takes its reset synchronously, because the ASAP7 scan flops
have no asynchronous reset. Every reset, including each copy sent to the
other domain, is therefore synchronized on both edges by a three-stage
synchronizer, so that no register sees a reset edge between clock edges.
``scan_mode`` bypasses the synchronizers.

.. table:: Resets

   ================  ================================  =====================================
   Reset             Minimum length                    Clears
   ================  ================================  =====================================
   ``rst_n``         16 ``clk`` and 4 ``hclk`` cycles  ports, counters, clk side and hclk
                                                       side of the crossing
   ``ahb_hresetn``   4 ``hclk`` cycles                 AHB slave, both sides of the crossing
   ================  ================================  =====================================

The minimum lengths follow from the synchronizers. A pulse is sampled by a
synchronizer when it spans a full period of its clock plus the capture
window. Two ``hclk`` periods (4 ns) cover that in the slower domain, and the
lengths above double it for margin. ``rst_n`` must also reach every stage of
the lookup and verdict pipelines, which the synchronous reset clears in one
cycle after the three synchronizer stages and the partition's input register.
A reset of one domain alone resets both sides of the crossing, so no
handshake is left half finished. A request already passed to a port finishes
there, and the register decoder discards its answer before it sends the next
request.

7 Power
=======

7.1 Supply grid
---------------

The partition grid uses M1 and M2 rails and M5 and M6 straps, with supply pins
on M6. The top adds M7 straps and an M8 and M9 mesh fed at bump sites on M9.
Of the 3% static drop allowed per rail, 1.0% is allocated to the partition and
2.0% to the top, since their drops add. Macro power is 1.2 mW for each
``fakeregfile_64x64`` and 1.5 mW for each ``fakeram7_128x64``.

7.2 Register file clock gates
-----------------------------

Each register file clock pin is gated by its own enable. The
``regfile_64x64`` wrapper drives the read clock (``rclk``) through a
``clock_gate`` enabled by ``read_enable`` and the write clock (``wclk``)
through a second one enabled by ``write_enable``. The read enables of the
window banks already include the bank select, so only the addressed bank of
a copy is clocked for a read. The four table macros (keys and policies in
both banks) share one read enable, and each has a write enable of its own.
``clock_gate`` is the kit's ``ICGx8DC_ASAP7_75t_R``. Into the 25 fF clock
pin of a register file the x1 gate takes about 179 ps with a transition of
357 ps at SS, past the 320 ps limit, while the x8 gate takes about 63 ps
with 93 ps.

A register file whose enable is low neither reads nor writes, and its read
data hold, so a stopped clock changes neither its outputs nor its contents.
The function is therefore that of release 1.3. Each gate's enable is timed
as a clock gating check, setup and hold against the gate's clock pin, at SS
and FF. The layout places each gate beside its macro's clock pin and
balances the gates' own clock branch so that the register file clock pins
arrive 30 ps ahead of the partition registers' mean at SS. Release 1.3's
macro tree had put the ungated register files 27 to 38 ps ahead at SS.

The eight counter SRAMs of the top are not gated. Their power hardly
follows their enable: 22.6 mW in all over the sign-off's whole workload
run, with the enables high in about 2% of its cycles, and 22.6 mW at line
rate, with the enables high in 72 to 80% of cycles (run R23). A gate would
save the clock's share in the idle cycles, about 5 mW at line rate, and a
gate in their clock path would remove the 100 ps clock advance of release
1.2, which keeps their input hold off the data paths. (Release 1.4's
documents gave the enables as high in at least 81% of cycles at the
sign-off workload; run R22's activity gives about 2% over its whole run.)

7.3 Expected power
------------------

Through release 1.3 no clock was gated. A ``fakeregfile_64x64`` view charges
1.345 pJ on each edge of each of its two clock pins whatever its enables,
which is about 5.4 mW per register file at 1.0 GHz, and the 48 register
files drew 322 mW of the block's 402.3 mW. At the sign-off workload, with
all four ports at full rate, the four table read clocks of a partition run
on every head, and one read bank and one write bank of each window copy run
in a cycle. Then 8 of a partition's 24 register file clock pins run in a
cycle instead of all 24.

The power of release 1.3 (runs R18 and R20) and of release 1.4 (run R22)
over the whole sign-off workload run, and of release 1.5 (run R23, on
release 1.4's layouts) over its line-rate phase, is listed below, at
1.0 GHz unless stated. The whole runs first install the tables and windows
through the configuration ports, so the partition's register files ran
3.9 of their 24 clock pins per cycle over its whole run. From release 1.5
the sign-off takes power, and the static drop that rests on it, over the
traffic phase of each level's workload run, from the first head that the
bench sends to its last verdict (the ``[power]`` window of each sign-off
configuration). There the partition runs 7.49 of its 24 clock pins per
cycle, close to the plan's 8, and the top's uniform traffic 5.97 in each
partition. The figures rest on the memories' views and stay estimates.

.. table:: Power at the sign-off workload

   =============================================  ============  ============  ==============
   Part                                           Release 1.3   Release 1.4   Release 1.5,
                                                                              line rate
   =============================================  ============  ============  ==============
   Register files of one partition (12)           80.5 mW       26.5 mW       36.2 mW
   Clock tree, flops and logic of one partition   9.0 mW        8.7 mW        9.7 mW
   One partition                                  89.5 mW       35.2 mW       45.9 mW
   Counter SRAMs (8)                              34.6 mW       34.6 mW       34.6 mW
   Top's own cells                                9.7 mW        9.8 mW        11.1 mW
   Block                                          402.3 mW      185.2 mW      229.3 mW
   Block at 1.1 GHz                               441.4 mW      202.8 mW      251.3 mW
   =============================================  ============  ============  ==============

8 Test
======

The design is full scan with chains of at most 600 flops, one clock per
chain. Each partition has 10 chains and the top 8 of its own, declared in the
RTL and stitched by location after placement. ASAP7 scan flops have only an
inverted output, so every chain inverts between flops.

The register files' clock gates are ``ICGx8DC_ASAP7_75t_R`` cells with their
test enable on the partition's ``scan_en`` port, which ``sc_lookup`` and
``replay_update`` pass to every ``regfile_64x64``. The register files in the
two phases of a scan test are described below.

.. table:: Register files in a scan test

   =======  ===========  ========================  ===============================================
   Phase    ``scan_en``  Clock gates               Register files
   =======  ===========  ========================  ===============================================
   Shift    1            both gates of every       clocked in every cycle, reading and writing
                         register file open        with whatever enables, addresses and data the
                                                   logic presents
   Capture  0            follow the enables        as in the functional mode
   =======  ===========  ========================  ===============================================

The contents of the register files are therefore not kept through a scan
test.

9 Verification
==============

The Python reference model in ``model/`` covers the lookup, the XPN recovery,
the late check, the window advance with its saturation at zero, the fences,
the results and the counters with their bank mapping. Two Murphi models check
the message protocol between the ports, the engine, the counter banks and the
table port, and the window pipeline cycle by cycle. The partition bench runs
the port at full rate, with back-to-back verdicts on one SA, and prints the
lookup latency, the head rate and the verdict rate. The top bench saturates
all four ports and prints the counter update rate and the lookup latency.
