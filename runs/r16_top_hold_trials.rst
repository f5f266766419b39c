..
   ----------------------------------------------------------------------------
   r16_top_hold_trials.rst
   Trials of the top's hold repair for release 1.2
   ----------------------------------------------------------------------------

R16 Top hold repair trials
==========================

Release 1.1 placed 36,696 cells at the top, 11,570 of them hold buffers
(run R14). Before any new layout, the top's databases of R14 were measured
with ``flow/common/hold_report.tcl``: the tree stage was rebuilt from R14's
placement with release 1.0's views, which gives R14's tree exactly, and the
hold slack of every endpoint was written before repair, and at the final
netlist with the flow's global route estimate. The tables are in the record
of run R18 (section 1). Three causes stand out:

- Scan inputs were not short of hold. Before repair their median slack at FF
  was +17.4 ps, only 24 of 3,896 were negative, 3,147 of 3,888 consecutive
  pairs shared a clock leaf, and the largest skew between neighbours was
  7.6 ps. The 40 ps margin of the shift mode bought the 5,954 shift-mode
  buffers at scan inputs.
- The counter memories hold their inputs for 50 ps, and their clock pins
  were balanced to the registers' mean arrival, so 2,156 buffers met that
  hold on the data paths.
- In the functional mode the flow's estimate read scan inputs, memory pins
  and other logic at most 8.7 ps better than sign-off, and partition pins up
  to 16.1 ps. In shift mode it read other logic up to 17.9 ps and the paths
  between the clock trees up to 16.6 ps better.

The layout trials below ran the top from its netlist with release 1.1's
partition views, each changing what the one before it showed. Each took
about a minute on 8 threads. The hold buffers are those of the final DEF;
the tree stage inserts the first figure and global route the second.

.. table:: Trials of the top's hold repair

   =====  ==============================================  ==========  ============  ==========================================
   Trial  Change                                          Tree stage  Global route  Result
   =====  ==============================================  ==========  ============  ==========================================
   T1     chains by clock leaf, kit hold buffers, 10 ps   924          1,820        2,744 hold buffers, 1,541 at memory pins
          margin, 20 ps on partition pins and crossings
   T2     memory clocks 50 ps ahead of the registers      743          1,337        2,080; memory pins 811
   T3     memory clock pins moved up one tree level       517          1,394        memories 17 to 139 ps late, setup -35 ps
                                                                                    at the tree stage; dropped
   T4     T2 with 15 ps on partition pins                 677          1,140        1,817; sign-off hold at FF 10.0 ps in both
                                                                                    modes, partition pins 15.8 ps
   T5     T4 with a 5 ps margin                           753          1,440        2,193; the shift repair at the tree stage
                                                                                    added 399; dropped
   T6     T2 with 10 ps on partition pins                 649          1,018        1,667 hold buffers, 26,969 placed cells;
                                                                                    memory pins still 814
   T7     T6 with each memory's leaf buffer driven one    343          906          1,249 hold buffers, 26,469 placed cells
          level higher, aimed 100 ps ahead
   =====  ==============================================  ==========  ============  ==========================================

The functional repair with the kit's hold buffers was measured first, at
the tree stage of T1: 702 buffers, against 2,619 with BUFx2 in release 1.1.
From T2 on, the functional repair of both stages stayed within the budget
of about 1,870 hold buffers that the cell target leaves (1,748 in T2, 1,347
in T6), so the target of 27,000 placed cells was kept and not restated.

T4's sign-off timing showed that the partition pins' extra margin was not
needed: with 15 ps the smallest sign-off hold slack there was 15.8 ps. Of the
endpoints that repair leaves at its margin, sign-off read scan inputs at
most 3.6 ps worse than the flow. A lower margin (T5) did not save buffers,
because the repair then pads shared nets at other points and the shift-mode
pass adds more. Global route adds about 1,000 hold buffers in every trial,
after its electrical repair puts about 3,250 buffers on nets into or over
the partitions and memories, which speeds those paths up.

T6 still put 814 hold buffers on the memories' inputs. Their clock pins then
sat on their own leaf buffer, about 45 ps ahead of the registers at SS, and
the hold check at FF still wanted 10 to 15 ps more on most inputs. In T7
each memory's leaf buffer, which drives the memory alone and stays beside
it, is driven from its parent's input net, one level higher in the tree.
Moving the clock pin itself up instead (T3) left a long unbuffered wire that
made the memories late.

T7 became the flow of release 1.2 (commits f245f5f, 1a1e1b4 and 7e95fc7).
Sign-off's timing checks (``--only timing``) on T6's and T7's layouts
passed, with FF hold by path group as below.

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  corners      11 of 11 items passed

   hold at FF (ps)   scan inputs  memory pins  partition pins  other logic
   T6 func           8.4          11.0         14.3            10.7
   T7 func           9.7          17.8         14.5            9.1
   T7 shift          9.7          17.8         14.1            17.3
   T7 setup at SS: +53.4 ps (u_port2/scan_in[1]); T6: +62.3 ps

The trials were judged by their hold buffer count and sign-off timing alone.
Their flat timing, DRC and power were not run. A clean run of T6's flow
(commit 1a1e1b4), run R17, ran the whole sign-off; the release run R18
ran it on T7's.
