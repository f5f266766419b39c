..
   ----------------------------------------------------------------------------
   verification_models.rst
   Murphi models of the replay and ordering rules
   ----------------------------------------------------------------------------

===============================
MSRX replay and ordering models
===============================

The replay and ordering rules of a port (doc/interface.rst, sections 4 and 6)
are checked by two Murphi models in ``model/murphi``. The message model lets
one port, the cipher engine, the counter banks and the table port exchange
their messages in every order. The window pipeline model steps the verdict
pipeline and the lookup's window read one clock edge at a time. Both run at
the smallest size at which requests collide, with two SAs and PN values of two
bits.

The sizes and fence procedures common to both are kept in ``msrx_sizes.m`` and
``msrx_common.m``, which the Makefile inserts at their ``include`` lines.
``make model`` builds and runs the models with rumur (Debian package
``rumur``) into ``build/model``. It is not part of CI. A run passes only when the verifier
exits 0 with ``No error found``. Every ``cover`` in a model must be reached, so
a size that cannot reach a case fails as well. The one exception is the
refusal of a window write, which the first pipeline run has too few writes to
reach and the second run covers.

1 Message model
===============

``msrx_messages.m`` has one rule per message or per atomic step of an agent.
The agents and their messages are listed below.

.. table:: Agents of the message model

   ==============  ================================================================
   Agent           Messages and steps
   ==============  ================================================================
   MAC             head with SA and PN, accepted while the lookup has room and the
                   counter FIFO is not nearly full
   Lookup          table and copy A read, then late drop, no-SC drop or descriptor
   Cipher engine   takes descriptors in order, returns one verdict each, good or bad
   Verdict slot    accepts a verdict unless the FIFO is nearly full or a window
                   write holds the slot
   Verdict step    stale check, kind, window advance, result, counter update
   Counter link    FIFO, credits, link, top input queue, bank
   Table port      window write, SC valid clear, SC valid set, done or error
   ==============  ================================================================

A message that its receiver does not expect stops the run. These are a verdict
without a descriptor, a counter update into a full FIFO or a full top queue,
an update before the counters are cleared, and a credit beyond the top's
queue. The checks are listed below.

.. table:: Checks of the message model

   ============  ======================================================================
   Kind          Check
   ============  ======================================================================
   Ownership     A verdict updates the window and the counters only when its descriptor
                 was built from the SA's current installation, and is stale otherwise
   Data          The window after every verdict equals handling the verdicts one at a
                 time. A head is dropped as late by its copy A read only when it is
                 late for its installation. With ``REPLAY_WINDOW`` 0 no PN is released
                 twice in one installation. Every counter update reaches a bank
   Order         Results come in verdict order and descriptors in head order. A head
                 accepted after the response to an SC valid write sees the entry
   Deadlock      No state is stuck, and from every state all work can drain (rumur
                 ``liveness``), with credits, the nearly-full stall and the refusal of
                 a window write when the fence table is full
   ============  ======================================================================

2 Window pipeline model
=======================

``msrx_window_pipeline.m`` fires one rule per clock edge. The inputs of an edge
are a head into lookup stage 5, a verdict from the engine, and a window read or
write from the table port, which takes the verdict slot. The state is listed
below.

.. table:: State of the window pipeline model

   ===============  ============================================================
   State            Content
   ===============  ============================================================
   Lookup 5 to 8    copy A read on the edge that leaves stage 5, late check and
                    queue write on the edge that leaves stage 8
   Queue            descriptor queue and engine as one queue of 3, almost-full
                    flag registered from the count, stall with 2 free or fewer
   V1 to V4         V1 reads copy B, V2 holds the read value, V3 forwards,
                    checks fences and advances, V4 writes both copies
   Written results  the two results written on the last two edges
   Copies A and B   one LAPN per SA, read-before-write on the same edge
   Fence table      2 entries of SA, phase, drain count and descriptor count
   Counts           descriptors written, verdicts accepted, verdicts handled,
                    3 bits each, starting near the wrap
   ===============  ============================================================

V3 takes the newest result of the same SA from V4, from the result written on
the last edge, or from the result written on the edge of its own copy B read,
in that order, and else the read value. A window write allocates its fence as
it leaves V3. The fence covers every verdict of its SA while it is open. It
starts counting lookup advances when the write reaches copy A, freezes at the
descriptor count after three advances, and expires when the handled count
reaches it.

Each edge checks the following. The LAPN used in V3 and the value of a window
read equal a one-at-a-time reference updated in V3 order. A verdict is stale
exactly when its head read copy A before a window write of its SA took effect.
A head from the old window leaves stage 8 exactly while a fence of its SA is
open. A head is dropped as late only when it is late for its installation. A
window write is refused when both fence entries are active, and never waits.
Copy A always equals copy B, and the queue never overflows.

3 Sizes and runs
================

The sizes of the model runs are listed below. The pipeline model runs twice,
because three window writes are needed to fill the fence table and three
heads to show forwarding, stale verdicts and late heads together.

.. table:: Model sizes

   =========================  ==========  ===========  ===============
   Size                       Messages    Pipeline     Pipeline writes
   =========================  ==========  ===========  ===============
   SAs                        2           2            2
   PN values                  0 to 2      0 to 2       0 to 2
   ``REPLAY_WINDOW``          0, 1        0, 1         0, 1
   Heads                      2           3            2
   Table port requests        3           2            3
   Descriptor queue           2           3            3
   Fence entries              2           2            2
   Counter FIFO, nearly full  2, 1        not modeled  not modeled
   Credits                    2           not modeled  not modeled
   =========================  ==========  ===========  ===============

The runs below were measured with two threads (``make model``).

.. table:: Measured runs

   ==========================  ==========  ========  ============  ======
   Run                         States      Time (s)  Memory (MiB)  Result
   ==========================  ==========  ========  ============  ======
   ``messages``                4,156,022   72        264           pass
   ``window_pipeline``         13,449,766  147       913           pass
   ``window_pipeline_writes``  1,932,870   20        116           pass
   ==========================  ==========  ========  ============  ======

4 What the models leave out
===========================

The first full-size attempts (four heads, PN of four values, window writes of
any value) ran past five minutes, so both models were cut down to the sizes
above. Besides the sizes, the pipeline model leaves out lookup stages 1 to 4
and XPN recovery (heads enter stage 5 with a 32-bit suite PN), failed tags,
window writes of values other than 0, ``REPLAY_PROTECT`` = 0, counter updates
and results. Its only lookup stall is the queue's almost-full flag. The
counter FIFO's nearly-full flag and a table read stall the lookup in the same
way and are not modeled apart. The message model handles a verdict in one
step and writes copy A and copy B together, so the copy A lag appears only as
a read used some steps later. It keeps one valid bit of the SC table, no key
or policy contents and no counter values. Neither model covers reset, the AHB
crossing or more than one port.

5 Decisions the specification must state
========================================

The models needed the following rules. The interface specification now
states each of them, in the section given.

1. A window read or write takes the verdict slot on one edge. Every verdict
   accepted before that edge is handled before it, and every later verdict
   after it (section 4.5).
2. A head is covered by a fence when its copy A read is on or before the edge
   on which the write reaches copy A. A read on that same edge returns the old
   value. ``cfg_done`` of a window write follows that edge (section 4.5).
3. A fence stays open, covering every verdict of its SA, until every head that
   read the old window has left the lookup. It then holds the descriptor count.
   ``FENCE_STATUS`` counts it from the write until it expires, so an entry is
   held for a few cycles after a write even with no frame in flight, and for
   as long as the lookup stalls (section 4.5).
4. A head that read the old window and is late sends a counter update with
   ``cnt_ok`` = 0 for its SA, which is then charged to the new installation.
   The pipeline model shows that such heads are exactly those that leave
   stage 8 while a fence of their SA is open. Counting them in
   ``STALE_COUNT`` instead was considered; the specification keeps the drop
   update, because the frame is dropped like any late frame (section 4.5).
5. The models check that no replay is released only with ``REPLAY_WINDOW`` 0.
   By the rule of section 4.4 a repeated PN at or above
   ``pn + 1 - REPLAY_WINDOW`` of the highest good PN is good again, so the
   sentence there on a frame's own replay holds only for PNs below the LAPN.
6. Verdict and descriptor numbers wrap. The fence compare is modular, so the
   engine must hold fewer descriptors without a verdict than the count range.
   Section 3.3 should give that limit (for example 1,024 descriptors with
   11-bit counts).
7. A window write with the fence table full is answered with ERROR at once.
   A write that waited would hold the verdict slot, and the fences could then
   never expire (counterexample 6.2).

6 Counterexamples and tests
===========================

Each counterexample below was found by a run of the models and is to become a
testbench case. Edges are counted from the first event of the scenario.

6.1 Result written on the edge of a copy B read
-----------------------------------------------

With forwarding from V4 and from one written result only
(``FORWARD_DEPTH`` = 2), a window read of SA 0 returned 0 instead of 1. The
verdict's write to copy B fell on the same edge as the read's copy B read,
which returns the old value. V3 must also forward the result written on the
edge of its own read, as the model does. The test is as follows.

1. Set ``REPLAY_WINDOW`` to 0 and write ``WINDOW[0]`` with LAPN 1.
2. Send one head for SA 0 with PN 5 and let the engine return a good verdict.
3. Read ``WINDOW[0]`` so that its slot (the cycle in which ``vrd_ready`` is
   low for it) starts three cycles after the edge that accepted the verdict.
   Expect 6.
4. Repeat with the slot one, two and four cycles after the verdict.
5. Send two heads for SA 0 with PN 7 back to back, so that both pass the
   lookup, and return both verdicts as good, one to four cycles apart. Expect
   ``res_accept`` = 1 for the first and 0 for the second, one counter update
   of each kind, and ``WINDOW[0]`` = 8.

6.2 Window write that waits for a fence
---------------------------------------

When a write with the fence table full waited for an entry
(``FULL_WAITS`` = true), the message model deadlocked. Two descriptors of SA 0 were at the engine, two window writes of
SA 0 held both fence entries, and the third write held the verdict slot, so
the verdicts that would expire the fences could not enter. The test is as
follows.

1. Hold ``desc_ready`` and ``vrd_valid`` so that four descriptors of SA 0 stay
   at the engine.
2. Write ``WINDOW[0]`` four times. Each write gets OKAY and ``FENCE_STATUS``
   reads 1 to 4.
3. Write ``WINDOW[0]`` a fifth time. Expect ERROR within 40 ``hclk`` cycles,
   with the window unchanged.
4. Return the four verdicts, all good. Expect four results with
   ``res_accept`` = 0, ``STALE_COUNT`` up by 4, no counter update and
   ``FENCE_STATUS`` back to 0.
5. Write ``WINDOW[0]`` again. Expect OKAY.

6.3 Late head on the edge a window write is handled
---------------------------------------------------

The first pipeline run reported a good frame dropped by a stale copy A read.
A replay head read copy A while a window write of its SA took the verdict
slot, and it left stage 8 as late on the edge on which the write left V3. The
head had read the old window, and the model had compared it with the new
one. It is now ordered before the write, as rule 2 of section 5 states. The
test is as follows.

1. Set ``REPLAY_WINDOW`` to 0 and write ``WINDOW[0]`` with LAPN 1.
2. Send a head for SA 0 with PN 1 and return a good verdict, so the LAPN
   becomes 2.
3. Write ``WINDOW[0]`` with LAPN 1. Its slot edge ``S`` is the edge that ends
   the cycle in which ``vrd_ready`` is low for it.
4. Send a replay head for SA 0 with PN 1, accepted on edge ``k``. Its copy A
   read is on edge ``k+5``. Sweep ``k`` over the cycles around ``S`` in
   repeated runs.
5. For ``k+5`` up to ``S``, expect no descriptor, one counter update with
   ``cnt_ok`` = 0 for SA 0 and ``STALE_COUNT`` unchanged. This is the case the
   model found.
6. For ``k+5`` from ``S+1`` to ``S+4`` the head still reads the old LAPN.
   Expect no descriptor. Under the present text it sends the same counter
   update as in step 5. With rule 4 of section 5 adopted it instead adds 1 to
   ``STALE_COUNT`` and sends no update.
7. For ``k+5`` from ``S+5`` on, expect a descriptor, and with a good verdict
   ``res_accept`` = 1 and a counter update with ``cnt_ok`` = 1.
