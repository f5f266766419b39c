..
   ----------------------------------------------------------------------------
   interface.rst
   Ports, formats, registers and ordering rules
   ----------------------------------------------------------------------------

================================
MSRX interface specification
================================

MSRX checks received MACsec frames for four 400GbE ports. For each frame head
it finds the secure channel (SC) and secure association (SA), recovers the
extended packet number (XPN), drops late frames and issues a descriptor to the
AES-GCM engine. On each in-order verdict from the engine it gives a result for
the frame, advances the SA's replay window and counts the frame. This document
states everything seen at the ports and registers. Cycle numbers count rising
edges of ``clk`` unless ``hclk`` is named.

1 Top-level ports
=================

The top level ``msrx_top`` has the ports below. ``N`` is the port number 0 to
3. Every data input and output is synchronous to the clock given, except
``rst_n``, which is asynchronous.

.. table:: Top-level ports

   ==========================  =====  ====  ======  =========================================
   Port                        Dir    Bits  Clock   Function
   ==========================  =====  ====  ======  =========================================
   ``clk``                     in     1             port clock, 1.0 GHz, from the MAC
   ``hclk``                    in     1             AHB-Lite clock, 500 MHz, asynchronous
   ``rst_n``                   in     1     async   port-domain reset, active low
   ``macN_head_valid``         in     1     clk     frame head valid
   ``macN_head_ready``         out    1     clk     frame head accepted when both are high
   ``macN_head_data``          in     256   clk     first 32 bytes of the frame
   ``gcmN_desc_valid``         out    1     clk     descriptor valid
   ``gcmN_desc_ready``         in     1     clk     engine takes the descriptor
   ``gcmN_desc_data``          out    80    clk     descriptor, section 3.2
   ``gcmN_vrd_valid``          in     1     clk     verdict valid
   ``gcmN_vrd_ready``          out    1     clk     verdict accepted when both are high
   ``gcmN_vrd_data``           in     73    clk     verdict, section 3.3
   ``gcmN_res_valid``          out    1     clk     result of one verdict, in verdict order
   ``gcmN_res_accept``         out    1     clk     release the frame (1) or discard it (0)
   ``ahb_hresetn``             in     1     hclk    AHB reset, active low
   ``ahb_hsel`` and the rest   both         hclk    AHB-Lite slave, section 5
   ``scan_en``                 in     1             scan shift enable
   ``scan_mode``               in     1             test mode, bypasses reset synchronizers
   ``scan_in``                 in     48            scan chain inputs
   ``scan_out``                out    48            scan chain outputs
   ==========================  =====  ====  ======  =========================================

The AHB-Lite group is ``ahb_hsel``, ``ahb_haddr[15:0]``, ``ahb_htrans[1:0]``,
``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hburst[2:0]``, ``ahb_hprot[3:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready`` (inputs) and ``ahb_hreadyout``,
``ahb_hrdata[31:0]``, ``ahb_hresp`` (outputs). ``ahb_hburst`` and ``ahb_hprot``
are accepted and ignored.

``clk`` may stop (low, with no pulse cut short) and start again while
``hclk`` runs (section 5.1). ``hclk`` may stop only while no transfer is
under way.

The scan chains are stitched after placement. Chains 0 to 39 run through the
port partitions (chain ``10*N+k`` is chain ``k`` of port ``N``), and chains 40
to 47 through the top's own registers. In the RTL every ``scan_out`` bit is 0.
Chain 47 holds the registers clocked by ``hclk``, and chains 40 to 46 the
top's ``clk`` registers. While the chains shift, ``clk`` and ``hclk`` are
driven from one 100 MHz test clock, ``scan_mode`` and ``scan_en`` are 1, and
``rst_n`` and ``ahb_hresetn`` are held at 1. Each scan flop shifts through an
inverting output, so a bit leaves ``scan_out[b]`` as many shift cycles after
it entered ``scan_in[b]`` as the chain has flops, inverted when that number
is odd.

2 Partition ports
=================

The port partition ``msrx_port`` is placed four times. Its head, descriptor,
verdict and result ports are the top ports of its number, without the prefix
(``mac_head_valid``, ``desc_data``, ``vrd_ready``, ``res_accept`` and so on).
Every partition output is driven by a register and every input is captured by
a register before any logic, except ``desc_ready``, which is the load enable of
the descriptor output register so that a descriptor can move every cycle. The other partition ports are listed below.

.. table:: Partition-only ports

   =================  =====  ====  ====================================================
   Port               Dir    Bits  Function
   =================  =====  ====  ====================================================
   ``clk``            in     1     port clock
   ``rst_n``          in     1     synchronous reset from the top, active low
   ``cnt_valid``      out    1     counter update valid
   ``cnt_sa``         out    8     SA of the update
   ``cnt_ok``         out    1     1: count as OK, 0: count as dropped
   ``cnt_credit``     in     1     one credit returned per cycle in which it is high
   ``cfg_valid``      in     1     configuration request, one cycle
   ``cfg_write``      in     1     1: write, 0: read
   ``cfg_addr``       in     11    word address in the port page (byte offset / 4)
   ``cfg_wdata``      in     32    write data
   ``cfg_done``       out    1     request finished, one cycle
   ``cfg_error``      out    1     with ``cfg_done``: the request had no effect
   ``cfg_rdata``      out    32    read data, with ``cfg_done``
   ``scan_en``        in     1     scan shift enable
   ``scan_mode``      in     1     test mode
   ``scan_in``        in     10    scan chain inputs
   ``scan_out``       out    10    scan chain outputs, 0 in the RTL
   =================  =====  ====  ====================================================

The partition has exactly one configuration request outstanding. The top
raises ``cfg_valid`` for one cycle and waits for ``cfg_done`` before it sends
another request. ``cfg_done`` comes within 16 cycles of ``cfg_valid``.

Counter updates use credits. The partition comes out of reset with no credit,
takes one for each cycle in which ``cnt_credit`` is high, and spends one for
each cycle in which it raises ``cnt_valid``. The top returns 16 credits per
port once the counters have been cleared after reset, and one more for each
update it has taken from its input queue.

3 Data formats
==============

3.1 Frame head
--------------

``head_data`` holds the first 32 bytes of the frame. Byte 0 (the first byte of
the destination address) is ``head_data[255:248]`` and byte ``i`` is
``head_data[255-8i -: 8]``. The fields used are listed below.

.. table:: Frame head fields

   ==============  ========  ===================  ======================================
   Field           Bytes     Bits                 Use
   ==============  ========  ===================  ======================================
   Source address  6 to 11   ``[207:160]``        implicit SCI
   EtherType       12, 13    ``[159:144]``        must be 0x88E5
   TCI and AN      14        ``[143:136]``        V, ES, SC, SCB, E, C, AN[1:0]
   Short length    15        ``[135:128]``        bits 7 and 6 must be 0
   Packet number   16 to 19  ``[127:96]``         32-bit PN field
   SCI             20 to 27  ``[95:32]``          explicit SCI, only when SC is 1
   ==============  ========  ===================  ======================================

In the TCI byte, bit 7 is V, 6 is ES, 5 is SC, 4 is SCB, 3 is E, 2 is C and bits
1 and 0 are the AN. A head is malformed, and dropped at parse (stage 1 of the
lookup, section 4.1) and counted in ``BAD_TAG_COUNT``, when any of these holds:
the EtherType is not 0x88E5, V is 1, SC and ES are both 1, SC and SCB are both
1, or short length bit 7 or 6 is 1. The PN field does not make a head
malformed at parse. With SC set the SCI is the explicit one. Otherwise the SCI
is the source address followed by port identifier 0x0001, that is
``{head_data[207:160], 16'h0001}``.

A PN field of 0 is valid only under the XPN suites 2 and 3, where it carries
the low 32 bits of the extended packet number. The suite is known only after
the policy read. It is taken from bits 37:36 of the SC's policy word (section
3.5), which its four ANs share, whether the SC was found in the stash or in
either bank. A head that found its SA, whose PN field is 0 and whose suite is
0 or 1, is malformed and is dropped at stage 5. It gets no window read, no
late check, no descriptor and no counter update for its SA, and it is counted
in ``BAD_TAG_COUNT`` (section 5.2). This holds with ``CTRL.REPLAY_PROTECT``
set or clear. A head that finds no SC, or no valid SA for its AN, is counted
in ``NO_SC_COUNT`` or ``NO_SA_COUNT`` whatever its PN field.

Under suite 2 or 3 a head with PN field 0 is handled as any other head. Its
XPN is recovered as in section 4.1, so its upper half is ``LAPN[63:32] + 1``
when ``LAPN[31:0]`` is not 0 and ``LAPN[63:32]`` when it is 0, and its lower
half is 0. The head is late only when ``CTRL.REPLAY_PROTECT`` is set,
``LAPN[31:0]`` is not 0 and ``LAPN[63:32]`` is all ones, because the upper
half then wraps to 0. A late head is dropped and counted as a drop of its SA,
as any late head. Otherwise it gets a descriptor, and its verdict updates the
window and the counters as any other (section 4.4).

The outcome of a head with PN field 0 in each case is listed below. Hit is
where the SC was found, the LAPN is that of the SA for the head's AN, and
Protect is ``CTRL.REPLAY_PROTECT``.

.. table:: Heads with PN field 0

   =================  =====  ===============================  ==========  ============================================  ======================
   Hit                Suite  LAPN                             Protect     Outcome                                       Counted in
   =================  =====  ===============================  ==========  ============================================  ======================
   none               any    any                              set, clear  dropped, no descriptor                        ``NO_SC_COUNT``
   SC, AN not valid   any    any                              set, clear  dropped, no descriptor                        ``NO_SA_COUNT``
   stash              0, 1   any                              set, clear  malformed, dropped at stage 5                 ``BAD_TAG_COUNT``
   bank 0             0, 1   any                              set, clear  malformed, dropped at stage 5                 ``BAD_TAG_COUNT``
   bank 1             0, 1   any                              set, clear  malformed, dropped at stage 5                 ``BAD_TAG_COUNT``
   any                2, 3   ``[31:0]`` = 0                   set, clear  descriptor, XPN ``{LAPN[63:32], 32'h0}``,     its verdict
                                                                          equal to the LAPN, not late
   any                2, 3   ``[31:0]`` > 0,                  set, clear  descriptor, XPN                               its verdict
                             ``[63:32]`` < 0xFFFFFFFF                     ``{LAPN[63:32] + 1, 32'h0}``, not late
   any                2, 3   ``[31:0]`` > 0,                  set         late, no descriptor                           drop count of its SA
                             ``[63:32]`` = 0xFFFFFFFF
   any                2, 3   ``[31:0]`` > 0,                  clear       descriptor, XPN 0                             its verdict
                             ``[63:32]`` = 0xFFFFFFFF
   =================  =====  ===============================  ==========  ============================================  ======================

3.2 Descriptor
--------------

The descriptor is ``{sa[7:0], pn[63:0], flags[7:0]}``, with ``sa`` in bits
79:72 and ``pn``, the recovered XPN, in bits 71:8. ``flags[7:6]`` are 0,
``flags[5:4]`` are the cipher suite from the policy, ``flags[3]`` is the TCI's
E bit, ``flags[2]`` its C bit and ``flags[1:0]`` the AN.

3.3 Verdict and result
----------------------

The verdict is ``{ok, sa[7:0], pn[63:0]}``: ``ok`` in bit 72, ``sa`` in bits
71:64 and ``pn`` in bits 63:0. The engine returns exactly one verdict for each
descriptor, in descriptor order, with the descriptor's SA and PN. ``ok`` is 1
when the frame authenticated.

For each verdict accepted the port raises ``res_valid`` for one cycle, in
verdict order: a verdict accepted on edge ``k`` gives ``res_valid`` high in
the cycle after edge ``k+4``. ``res_accept`` is 1 when
the frame may be released and 0 when it must be discarded (section 4.4). The
result has no ready signal, so the receiver takes one result per cycle.

3.4 Hash indices
----------------

Each SCI has one candidate row in each bank. ``fold(x)`` is the XOR of the
eleven 6-bit slices ``x[5:0]``, ``x[11:6]``, ..., ``x[59:54]`` and
``{2'b00, x[63:60]}``. The bank 0 row is ``fold(sci)`` and the bank 1 row is
``fold(sci ^ (sci << 7))``, the shift taken in 64 bits.

3.5 Policy word
---------------

Each SC has a 64-bit policy word. Bits ``8a+7:8a`` hold the SA number for AN
``a`` (a = 0 to 3), bits 35:32 say which ANs are valid, bits 37:36 are the cipher
suite, and bits 63:38 are reserved and written as 0. Suites 2 and 3 are the XPN
suites. Suites 0 and 1 have a 32-bit PN.

4 Operation of a port
=====================

4.1 Lookup
----------

A head is accepted on an edge where ``mac_head_valid`` and ``mac_head_ready`` are
both high. The port parses the SecTAG, finds the SCI in the stash (four
entries) and in the two bank rows given by the hash, and then takes the SA
number for the frame's AN from the policy. A stash hit takes precedence over
bank 0, and bank 0 over bank 1. Among stash entries that hit, the
lowest-numbered one is used. An entry hits when its valid bit is set and its
key equals the SCI. A head that hits no entry is counted in ``NO_SC_COUNT``; one
whose AN is not valid in the policy is counted in ``NO_SA_COUNT``. Both are
dropped without a descriptor or counter update, whatever their PN field.

A head that finds its SA with PN field 0 under suite 0 or 1 is dropped at
stage 5 (section 3.1). For every other head that finds its SA, the port reads
the SA's lowest acceptable packet number (LAPN) from window copy A and
recovers the XPN. For suites 0 and 1 the XPN is ``{32'b0, pn}``. For suites 2
and 3 the upper half is ``LAPN[63:32]`` when ``pn >= LAPN[31:0]``, and
``LAPN[63:32] + 1`` otherwise (modulo 2^32), where a LAPN of 2^64 (section
4.4) counts as 2^64 - 1.
When ``CTRL.REPLAY_PROTECT`` is set and ``XPN < LAPN``, the frame is late. A
late frame gets no descriptor, and sends a counter update (``cnt_ok`` = 0) for
its SA. Every other head gets a descriptor, in head order.

The lookup latency is 9 cycles: a head accepted on edge ``k`` is on
``desc_data`` with ``desc_valid`` high in the cycle after edge ``k+8``, and is
taken on edge ``k+9`` if ``desc_ready`` is high, provided the queue was empty,
``mac_head_ready`` stayed high and no table read held the lookup's first
stages (section 4.2).
The limit is 10.

The lookup has nine stages. While it does not stall, a head accepted on edge
``k`` is in stage ``s`` in the cycle after edge ``k+s-1``. It is parsed in
stage 1, leaves stage 5 on edge ``k+5``, when it reads window copy A, and
is at ``desc_valid`` in stage 9. A head dropped in a stage leaves a bubble
behind it, and no other head is delayed or reordered.

4.2 Back-pressure
-----------------

The descriptor queue holds ``DESC_DEPTH`` entries (16). ``mac_head_ready`` falls
when the queue has two or fewer free entries, when the counter update FIFO is
nearly full (it fills when the top returns no credits), or for a table read
(below). It is registered, and the lookup stalls as a whole while the queue
or the FIFO holds it low. When the queue or the FIFO
lowers it, the lookup holds on the edge that ends the cycle after each cycle
in which ``mac_head_ready`` is low, so it still moves on the edge that ends
the first low cycle. With ``desc_ready`` high, free credits and no table
access, the port accepts one head every cycle.

A key or policy read takes the memories' read port on one edge, its slot.
Counting from the cycle in which ``cfg_valid`` is high as cycle 0,
``mac_head_ready`` is low in cycle 3, and the slot is the edge that ends the
first cycle from cycle 3 on in which one of the following holds:

1. The lookup moves and stage 3 is empty, so a bubble enters stage 4.
2. The lookup moves and stage 1 is empty. Stages 1 to 3 then hold on the slot
   edge while stage 4 takes a bubble, so the heads in stages 2 and 3 take one
   cycle more, 10 in all.
3. The lookup is stalled, and stage 4 is empty or the next cycle is stalled
   too. A head in stage 4 has its rows read again on the next edge.

Where 1 and 2 both hold, 1 applies and nothing holds.

The slot ends cycle 3, 4 or 5, and ``cfg_done`` is high 3 cycles after the
slot's cycle, in cycle 6, 7 or 8. ``mac_head_ready`` is also low in cycle 4
when the slot has not come in cycle 3 and cycle 4 is stalled, so a read
costs at most one cycle of its own without a head.

4.3 Verdicts
------------

A verdict is accepted on an edge where ``vrd_valid`` and ``vrd_ready`` are both
high. ``vrd_ready`` falls when the counter update FIFO is nearly full, or for one
cycle when a window read or write takes the verdict pipeline's slot. With neither, the port accepts one verdict
every cycle, including back-to-back verdicts on one SA.

4.4 Window update and result
----------------------------

Verdicts are numbered in order, and so are the descriptors written to the
queue. Verdict ``i`` belongs to descriptor ``i``. Each verdict is handled as
follows, using the SA's current LAPN, which includes the effect of every
earlier verdict and window write:

1. Stale: the verdict's number lies below an active fence of its SA (section
   4.5). ``STALE_COUNT`` is incremented, no counter update is sent, the window
   is unchanged and ``res_accept`` is 0.
2. Failed: ``ok`` is 0. A counter update with ``cnt_ok`` = 0 is sent,
   ``res_accept`` is 0 and the window is unchanged.
3. Late: ``CTRL.REPLAY_PROTECT`` is set and ``pn < LAPN``. A counter update with
   ``cnt_ok`` = 0 is sent and ``res_accept`` is 0.
4. Good: otherwise. A counter update with ``cnt_ok`` = 1 is sent,
   ``res_accept`` is 1, and the LAPN becomes
   ``max(LAPN, pn + 1 - REPLAY_WINDOW)``, where a negative difference counts
   as 0 and ``pn + 1`` does not wrap (it is taken in 65 bits).

A LAPN of 2^64, which only a good verdict for PN 2^64 - 1 with
``REPLAY_WINDOW`` 0 reaches, lies above every PN. With
``CTRL.REPLAY_PROTECT`` set, every later frame of that SA is then late, at
the lookup and at its verdict, until a window write installs the SA again.
A ``WINDOW`` read of such an SA returns 2^64 - 1.

With ``REPLAY_WINDOW`` 0 a frame's replay is caught here even when both heads
passed the lookup's check before the first verdict returned: the second
verdict is late, and its result discards the frame. With a larger window, a
repeated PN at or above the new LAPN is good again, as IEEE 802.1AE allows. Every result, every counter update and every
window value equals that of handling the verdicts one at a time in order.

4.5 Window writes and fences
----------------------------

A window write from the register port sets the SA's LAPN in both copies. It
also opens a fence for that SA, because descriptors built from the old LAPN may
still be in the lookup, in the queue or at the engine. The fence covers every
descriptor built from a head that read window copy A on or before the edge on
which the write reaches copy A (a read on that edge returns the old value),
and expires when the verdicts of all descriptors numbered below its count, of
any SA, have been handled, because the count is taken on the port's one
descriptor sequence. Descriptors and
verdicts are numbered modulo 2^16, so fewer than 32,768 descriptors may be
outstanding at the engine. A head accepted after the
write's ``cfg_done`` is never covered. Verdicts handled before the write takes
effect use the old LAPN as usual. A window read or write takes the verdict
slot on one edge, the edge that ends the cycle in which ``vrd_ready`` is low
for it: every verdict accepted before that edge is handled before it, and
every verdict accepted after it is handled after it. A window write reaches
copy A on the 4th edge after its slot edge, and a head accepted on edge ``k``
reads copy A on edge ``k+5``, so a head accepted on the slot edge or later
reads the new LAPN and one accepted before it the old. ``cfg_done`` of
a window write comes after the edge on which the write reaches copy A.
A fence entry expires on the 2nd edge after the last verdict numbered below
its count is accepted. With no such verdict outstanding, it expires on the later
of the edge on which the write reaches copy A and the edge on which the last
head of any SA that read copy A on or before that edge leaves stage 8. ``FENCE_STATUS`` shows an entry
from the write and clears it on the edge after it expires. A late head that read the old window is counted as a
drop of its SA, like any late head, because its frame is dropped. The fence table holds four entries; a window
write while four fences are active has no effect and ends with ``cfg_error``,
so the register port answers ERROR and software retries later.

Copy A is read only by the lookup. Both copies are written on the same edge,
the 4th after the verdict is accepted, so a head that reads copy A on edge
``e`` sees every verdict accepted up to edge ``e-5``. LAPN only grows between
window writes, so a head that misses the later verdicts can let a late frame
pass the lookup's check but never drops a good one. The verdict-side check is
final.

4.6 Counter updates
-------------------

Late frames from the lookup and verdicts of kinds 2 to 4 each send one counter
update, in the order in which the port produced them. Both can arise in the
same cycle, so a FIFO of 16 entries holds them while the link carries one per
cycle. When both arise in the same cycle the verdict's update goes first.
Updates are never lost: the FIFO's registered nearly-full flag, set at 8
entries, stops both heads and verdicts. The FIFO holds at most 9 entries when the flag
rises, up to 5 verdicts already accepted still add their updates, and the
stalled lookup adds at most 2 late drops, so the 16 entries never overflow.

5 Register port
===============

5.1 Transfers
-------------

The AHB-Lite slave takes 32-bit transfers (``ahb_hsize`` = 2) at word-aligned
addresses. Any other size, an unaligned address, an address outside the map,
a write to a read-only register or to a counter, a window write with four
fences active, and any transfer that needs the port domain while ``rst_n`` is
low or the counters are being cleared get the two-cycle ERROR response and
have no effect. Transfers that need the port domain cross to ``clk``, take one
request at a time, and hold ``ahb_hreadyout`` low until they finish. Each takes
at most 40 ``hclk`` cycles. A transfer that the port domain does not answer
within 36 ``hclk`` cycles gets ERROR. The port still performs the request,
also one that the crossing had not yet taken, and the next request to that
port waits for it. Beyond the request that the crossing holds, the slave
keeps one timed-out request, with its write data, and passes it to the port
ahead of any later one. A request that times out while another timed-out
request still waits in the slave is not performed, and a kept request is
dropped by ``rst_n`` or ``ahb_hresetn``. ``ID`` and ``STATUS`` are answered
in the ``hclk`` domain with no wait state, and a read of ``STATUS`` in the
data phase of a write to it returns the value after that write.
While ``clk`` is stopped (section 1), a transfer that needs the port domain
ends with the time-out, ``ID`` and ``STATUS`` are still answered, and the
port finishes the request once ``clk`` runs again. While ``clk`` stays
stopped, the first request that times out is performed, the second may or
may not be, and later ones are not.

5.2 Register map
----------------

The byte address map is listed below. Port ``p`` (0 to 3) has an 8 KB page at
``0x2000 * (p + 1)``.

.. table:: Address map

   ================  =========================  =======  ======================================
   Address           Register                   Access   Description
   ================  =========================  =======  ======================================
   0x0000            ``ID``                     RO       0x4D535258
   0x0004            ``STATUS``                 RW1C     bit 0: port domain was reset (sticky)
   page + 0x0000     ``CTRL``                   RW       bit 0: ``REPLAY_PROTECT``, reset 1
   page + 0x0004     ``REPLAY_WINDOW``          RW       32 bits, reset 0
   page + 0x0008     ``FENCE_STATUS``           RO       bit i: fence entry i active
   page + 0x0010     ``BAD_TAG_COUNT``          RO       malformed heads, wraps at 2^32
   page + 0x0014     ``NO_SC_COUNT``            RO       heads with no SC, wraps
   page + 0x0018     ``NO_SA_COUNT``            RO       heads with no SA for their AN, wraps
   page + 0x001C     ``STALE_COUNT``            RO       stale verdicts, wraps
   page + 0x0100     ``ROW_VALID[0..3]``        RW       valid bits of bank rows, 4 words
   page + 0x0110     ``STASH_VALID``            RW       bits 3:0: stash entries valid
   page + 0x0200     ``STASH[0..3]``            RW       entry i at +16i: key lo, hi, policy lo, hi
   page + 0x0400     ``KEY[b][r]``              RW       bank b, row r at +8*(64b + r), 64 bits
   page + 0x0800     ``POLICY[b][r]``           RW       bank b, row r at +8*(64b + r), 64 bits
   page + 0x1000     ``WINDOW[sa]``             RW       LAPN of SA ``sa`` at +8*sa, 64 bits
   0xA000            ``COUNT[p][sa]``           RO       at +8*(256p + sa): OK count, drop count
   ================  =========================  =======  ======================================

``STATUS[0]`` is set while ``rst_n`` is in effect and is cleared only by
writing 1 to it. ``ahb_hresetn`` does not change it.

``BAD_TAG_COUNT`` adds one for each head malformed at parse and one for each
head dropped at stage 5 for its PN field (section 3.1). A head malformed at
parse is counted on the 2nd edge after the edge that accepted it. A head
dropped at stage 5 is counted on the edge on which it leaves stage 5, which
is the 5th edge after its acceptance while the lookup does not stall. A head
malformed at parse and an earlier head dropped at stage 5 can therefore be
counted on one edge (without a stall, the malformed head was accepted three
edges after the other). The counter then adds two, and both heads count.

``ROW_VALID`` word ``w`` holds bank ``w / 2``, rows ``32*(w % 2)`` to
``32*(w % 2) + 31``, one bit a row. After ``rst_n`` every valid bit and every
register above with a reset value is at it: ``rst_n`` empties the SC table at
once, although the key and policy memories and the stash keys and policies
keep their contents.

5.3 64-bit words
----------------

Keys, policies, stash halves, windows and counters are 64-bit words. A write to
the low half (``+0``) is held in the port. A write to the high half (``+4``)
writes the whole word, with the held low half, in one operation. A read of the
low half reads the whole word, returns its low half and holds its high half,
which a read of ``+4`` returns. A read of ``+4`` returns the high half held by
the latest low-half read, and a write of ``+4`` uses the latest held low half,
whatever their addresses. Software reads and writes the low half first.
For a counter, the low half is the OK count and the high half the drop count,
each 32 bits, wrapping at 2^32. One counter high half is held for the whole
bus, from the last counter low-half read, and it is 0 after either reset.

6 Access costs and ordering
===========================

The table below gives what each register access costs the traffic and what a
head, verdict or update sees when they meet on the same entry.

.. table:: Access against traffic

   ===================  ===========================  ===============================================
   Access               Cost                         Meeting traffic on the same entry
   ===================  ===========================  ===============================================
   Key, policy write    none (write port)            heads in the lookup may see old or new data
   Key, policy read     one lookup cycle             none
   Stash, valid write   none                         heads in the lookup may see old or new data
   Window write         one verdict cycle            fence, section 4.5
   Window read          one verdict cycle            returns copy B, with every verdict handled
                                                     before the slot
   Counter read         one slot of the bank         see below
   ===================  ===========================  ===============================================

Software changes an SC entry by clearing its valid bit, writing key and policy,
and setting the valid bit again. A head accepted after the final write's
response sees the new entry.

A counter read during traffic returns a value no greater than the number of
updates that the port sent before the response, and no less than the value of
an earlier read of the same counter. Once the ports have accepted no head and
no verdict for 300 cycles, a read returns the exact count. Each port holds up
to 16 updates in its FIFO (section 4.6) and up to 16 more in flight on its
credits, so at most 128 updates are pending, and at worst they go to the 128
distinct rows of one bank. That bank retires one read-modify-write every two
cycles, which takes 256 cycles, and the link, the crossbar and the port's
last update add less than 30.

The outcome of each pair of requests that can meet on one address or
resource is listed below. Where the outcome says that the order is free,
either result is correct and software or the MAC must not rely on one.

.. table:: Requests that meet

   =========================================================  =================================================================
   Requests                                                   Outcome
   =========================================================  =================================================================
   Table write and lookup of its SC                           A head whose descriptor or drop came out before the transfer's
                                                              address phase used the old entry. A head accepted after the
                                                              response used the new entry. For heads in between the order
                                                              is free, and each sees the old or the new key, policy and valid
                                                              bit of each word that the transfer writes.
   Window write and verdict of its SA                         The verdict slot orders them (section 4.5). A verdict accepted
                                                              before the slot edge is checked against the old LAPN, and one
                                                              accepted after it against the new LAPN and the fence.
   Window write and head of its SA                            The write reaches copy A on the 4th edge after its slot edge. A
                                                              head accepted on the slot edge or later reads the new LAPN, and
                                                              one accepted before it the old (section 4.5).
   Counter read and update of its row                         The order is free within the bounds of section 6. The read never
                                                              returns less than an earlier read of that counter, nor more
                                                              than the updates the port sent before the response, and after
                                                              300 idle cycles it is exact.
   Several ports' updates, one row                            Every update is counted exactly once. The order between ports is
                                                              free, and updates of one row may be retired by one
                                                              read-modify-write.
   Counter clear and first updates                            They never meet. The first credits return only after the clear
                                                              has passed every row, so every update after ``rst_n`` counts from
                                                              zero. A counter read during the clear answers ERROR.
   Verdict and late drop, one cycle                           The verdict's update is sent first (section 4.6).
   Two bad tags, one cycle                                    A head malformed at parse and an earlier head dropped at stage 5
                                                              for its PN field both count, and ``BAD_TAG_COUNT`` adds two on
                                                              that edge (section 5.2).
   Transfer during ``rst_n``, clear                           A transfer that needs the port domain answers ERROR and has no
                                                              effect from the fall of ``rst_n`` until the counter clear ends,
                                                              128 to 140 ``clk`` cycles after ``rst_n`` rises, and normally
                                                              from then. Section 8.1 gives the exception for a transfer under
                                                              way at the fall. ``ID`` and ``STATUS`` answer normally, and
                                                              ``STATUS[0]`` reads 1.
   Transfer during ``ahb_hresetn``                            The slave takes no transfer. ``ahb_hreadyout`` is 1 and
                                                              ``ahb_hresp`` OKAY, a transfer whose address phase falls in the
                                                              reset is dropped with no effect, and its read data is undefined.
                                                              A transfer in the first cycle after the release is handled
                                                              normally (section 8.2).
   ``STATUS`` write 1 during ``rst_n``                        The reset wins and ``STATUS[0]`` stays 1.
   ``CTRL`` or ``REPLAY_WINDOW`` write and heads or verdicts  A head whose descriptor or drop came out, or a verdict whose
                                                              result came out, before the transfer's address phase used the old
                                                              value. A head or verdict accepted after the response used the new
                                                              value. For those in between the order is free, and each uses the
                                                              old or the new value.
   =========================================================  =================================================================

7 Counter banks
===============

Counters live in eight banks of 128 rows. The global SA number is
``{port[1:0], sa[7:0]}``. Its row is ``{port[1:0], sa[7:3]}`` and its bank is
``sa[2:0] ^ sa[5:3] ^ {port[1:0], 1'b0} ^ {1'b0, sa[7:6]}``. This spreads SA
numbers with a constant AN, and strides of powers of two, over all eight banks.
After ``rst_n`` the top clears all 1,024 counters (128 cycles) before it returns
the first credits. The four ports together retire at least 2.4 updates per cycle,
including when each port sends every update to one SA.

8 Resets
========

8.1 Port reset ``rst_n``
------------------------

``rst_n`` is asserted asynchronously and taken through a three-stage
synchronizer on both edges, so every register sees it on a clock edge. It must
be held low for at least 16 ``clk`` cycles and 4 ``hclk`` cycles. It clears
the lookup, the queues, the verdict pipeline, the fences, the SC valid bits,
the stash valid bits, the port registers and the credit counts, and then
every counter row. The window, key and policy memories and the stash keys and
policies keep their contents. While it is in
effect, ``mac_head_ready`` and ``vrd_ready`` are 0, and ``desc_valid``,
``res_valid`` and ``cnt_valid`` are 0. These outputs are 0 from the 6th ``clk`` edge
after ``rst_n`` falls (three synchronizer stages, the top's register for each
partition, the partition's input register and the output register). At the
partition's own ``rst_n`` they are 0 in the cycle after the 2nd edge that
samples ``rst_n`` low: the 1st edge loads the partition's reset register and
the 2nd clears the output registers. They leave their reset values from the
2nd edge after ``rst_n`` rises, and heads are accepted again 3 cycles after
the release. The sticky bit ``STATUS[0]`` records the
reset. The MAC and the engine must be reset with ``rst_n``, because a verdict
for a descriptor issued before the reset cannot be recognized after it.
Heads are accepted again at most 8 cycles after ``rst_n`` rises; counter
updates wait for the credits, which return at most 140 cycles after it rises.
A transfer that needs the port domain answers ERROR from the fall of
``rst_n`` until the counter clear ends, which is 128 to 140 ``clk`` cycles
after ``rst_n`` rises, and is answered normally from then. A transfer under
way when ``rst_n`` falls answers ERROR, except that one ending within 5
``hclk`` cycles of the fall may end normally, with data from before the
reset. Whether a table or window write under way at the fall took effect is
not defined, because software re-installs the port's tables after the reset.

8.2 Bus reset ``ahb_hresetn``
-----------------------------

``ahb_hresetn`` is released synchronously to ``hclk``, as AHB-Lite requires,
and must be held low for at least 4 ``hclk`` cycles. It clears the AHB slave
and both sides of the clock crossing. A request already passed to a port
finishes there, and its answer is discarded; the next request waits for it. A
held low half of a 64-bit write stays in the port, which never sees
``ahb_hresetn``, so software writes the low half again after the bus reset.
Traffic on the ports continues
undisturbed. A transfer in the first ``hclk`` cycle after the release is
handled normally.

9 Changes from release 1.0
==========================

Release 1.1 changes only the handling of a head whose PN field is 0. Release
1.0 dropped every such head at parse as malformed and counted it in
``BAD_TAG_COUNT``, which lost a good frame of an XPN SA each time the low half
of its packet number passed through 0. The differences that a user sees are
listed below.

.. table:: Heads with PN field 0 in releases 1.0 and 1.1

   ======================  ===============================  ==================================================
   Head with PN field 0    Release 1.0                      Release 1.1
   ======================  ===============================  ==================================================
   No SC                   dropped at parse,                dropped, ``NO_SC_COUNT``
                           ``BAD_TAG_COUNT``
   No SA for its AN        dropped at parse,                dropped, ``NO_SA_COUNT``
                           ``BAD_TAG_COUNT``
   SA found, suite 0, 1    dropped at parse,                dropped at stage 5, ``BAD_TAG_COUNT``
                           ``BAD_TAG_COUNT``
   SA found, suite 2, 3    dropped at parse,                descriptor, or late drop of its SA (section 3.1)
                           ``BAD_TAG_COUNT``
   ======================  ===============================  ==================================================

No other head is delayed or reordered by the change. A head malformed at
parse and a head dropped at stage 5 can now be counted in the same cycle, and
``BAD_TAG_COUNT`` then adds two (section 5.2). The ports, registers,
addresses, lookup latency and head rate are those of release 1.0, and counter
reads are exact after 300 idle cycles as before.
