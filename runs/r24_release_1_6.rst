..
   ----------------------------------------------------------------------------
   r24_release_1_6.rst
   Clock entry trials and release run of release 1.6
   ----------------------------------------------------------------------------

R24 Release 1.6
===============

Release 1.6 gives the partition's ``clk`` pin one clock entry buffer, the
only load of the port net, at both grades. Run R24 is one ``make release``
on a clean clone of commit 67edd27 with an empty build folder and 8
threads. The trials before it ran in a working build folder on the same
flow, each from the stage that it changed; the tree-stage figures below
are those of that folder at the flow of commit 67edd27, whose partition
tree stage the release run reproduced to the last figure.

1 Measured first
----------------

``make port-tree-measure`` and ``make top-tree-measure`` read a saved
stage at one corner a session, in each mode: the late arrival at the
level's registers and register file clock pins, the arrival, transition
and register arrival (pin plus view latency) at each partition pin, and
the worst setup and hold slack of each group of paths through the
partition's ports. The partition's pin gets a 40 ps edge at SS and 22 ps
at FF in place of the driving cell, so that layouts are compared from the
pin. Run R22's tree stages (each equal to release 1.4's) are compared
below with release 1.6's: the partition's tree stage and the top's stage
over the new views (``3_1_views``). The tables were written by
``doc/tables/tree_measure_table.py`` from the two measurement folders.

.. table:: Partition tree stage, 1.0 GHz, run R22 against release 1.6

   ========  =================  ======  =====  ======
   Mode      Figure (ps)        Before  After  Change
   ========  =================  ======  =====  ======
   func SS   reg_min            213.9   208.1  -5.8
   func SS   reg_mean           216.1   210.3  -5.8
   func SS   reg_max            217.8   212.2  -5.6
   func SS   regfile_min        185.7   195.1  +9.4
   func SS   regfile_max        198.7   206.8  +8.1
   func SS   setup.desc_ready   92.7    63.9   -28.8
   func SS   hold.desc_ready    63.5    67.2   +3.7
   func SS   setup.head_in      174.3   173.6  -0.7
   func SS   hold.head_in       21.9    21.3   -0.6
   func SS   setup.head_ready   244.8   244.8  +0.0
   func SS   hold.head_ready    158.0   158.0  +0.0
   func SS   setup.verdict_in   197.6   196.9  -0.7
   func SS   hold.verdict_in    22.1    21.5   -0.6
   func SS   setup.engine_out   277.2   277.1  -0.1
   func SS   hold.engine_out    86.3    86.3   +0.0
   func SS   setup.counter_out  89.1    89.0   -0.1
   func SS   hold.counter_out   126.8   127.0  +0.2
   func SS   setup.counter_in   211.9   211.4  -0.5
   func SS   hold.counter_in    47.1    46.3   -0.8
   func SS   setup.table_in     122.1   121.4  -0.7
   func SS   hold.table_in      22.8    22.2   -0.6
   func SS   setup.table_out    95.4    92.1   -3.3
   func SS   hold.table_out     139.9   141.6  +1.7
   func FF   reg_min            123.0   120.9  -2.1
   func FF   reg_mean           125.9   123.9  -2.0
   func FF   reg_max            129.6   127.6  -2.0
   func FF   regfile_min        105.6   114.6  +9.0
   func FF   regfile_max        115.6   123.6  +8.0
   func FF   setup.desc_ready   283.9   284.3  +0.4
   func FF   hold.desc_ready    30.2    29.1   -1.1
   func FF   setup.head_in      328.6   327.9  -0.7
   func FF   hold.head_in       12.2    10.7   -1.5
   func FF   setup.head_ready   350.9   351.0  +0.1
   func FF   hold.head_ready    74.7    74.7   +0.0
   func FF   setup.verdict_in   363.0   362.2  -0.8
   func FF   hold.verdict_in    12.4    10.1   -2.3
   func FF   setup.engine_out   400.9   400.9  +0.0
   func FF   hold.engine_out    39.4    39.5   +0.1
   func FF   setup.counter_out  229.5   229.4  -0.1
   func FF   hold.counter_out   61.0    61.2   +0.2
   func FF   setup.counter_in   289.9   289.4  -0.5
   func FF   hold.counter_in    13.9    13.1   -0.8
   func FF   setup.table_in     234.5   233.7  -0.8
   func FF   hold.table_in      14.8    14.1   -0.7
   func FF   setup.table_out    208.6   205.8  -2.8
   func FF   hold.table_out     79.4    80.2   +0.8
   shift SS  hold.desc_ready    63.5    67.2   +3.7
   shift SS  hold.head_in       21.9    21.3   -0.6
   shift SS  hold.head_ready    158.0   158.0  +0.0
   shift SS  hold.verdict_in    22.1    21.5   -0.6
   shift SS  hold.engine_out    86.3    86.3   +0.0
   shift SS  hold.counter_out   126.8   127.0  +0.2
   shift SS  hold.counter_in    47.1    46.3   -0.8
   shift SS  hold.table_in      22.8    22.2   -0.6
   shift SS  hold.table_out     139.9   141.6  +1.7
   shift FF  hold.desc_ready    30.2    29.1   -1.1
   shift FF  hold.head_in       12.2    10.7   -1.5
   shift FF  hold.head_ready    74.7    74.7   +0.0
   shift FF  hold.verdict_in    12.4    10.1   -2.3
   shift FF  hold.engine_out    39.4    39.5   +0.1
   shift FF  hold.counter_out   61.0    61.2   +0.2
   shift FF  hold.counter_in    13.9    13.1   -0.8
   shift FF  hold.table_in      14.8    14.1   -0.7
   shift FF  hold.table_out     79.4    80.2   +0.8
   ========  =================  ======  =====  ======

.. table:: Top tree stage, 1.0 GHz, run R22 (3_cts) against release 1.6 (3_1_views)

   ========  ====================  ======  =====  ======
   Mode      Figure (ps)           Before  After  Change
   ========  ====================  ======  =====  ======
   func SS   reg_min               480.4   480.4  +0.0
   func SS   reg_mean              488.6   488.9  +0.3
   func SS   reg_max               506.6   506.0  -0.6
   func SS   block_pin.u_port0     289.0   297.5  +8.5
   func SS   block_slew.u_port0    37.0    19.1   -17.9
   func SS   block_reg.u_port0     487.1   486.6  -0.5
   func SS   block_pin.u_port1     295.6   301.8  +6.2
   func SS   block_slew.u_port1    41.0    28.3   -12.7
   func SS   block_reg.u_port1     494.8   493.7  -1.1
   func SS   block_pin.u_port2     293.9   297.0  +3.1
   func SS   block_slew.u_port2    61.2    28.2   -33.0
   func SS   block_reg.u_port2     497.5   488.9  -8.6
   func SS   block_pin.u_port3     295.6   302.2  +6.6
   func SS   block_slew.u_port3    40.6    28.3   -12.3
   func SS   block_reg.u_port3     494.7   494.1  -0.6
   func SS   setup.desc_ready      -9.8    -3.1   +6.7
   func SS   hold.desc_ready       51.4    51.4   +0.0
   func SS   setup.head_in         136.5   155.1  +18.6
   func SS   hold.head_in          54.5    50.8   -3.7
   func SS   setup.head_ready      213.9   212.6  -1.3
   func SS   hold.head_ready       163.9   165.3  +1.4
   func SS   setup.verdict_in      58.1    63.6   +5.5
   func SS   hold.verdict_in       62.2    71.2   +9.0
   func SS   setup.engine_out      86.8    117.4  +30.6
   func SS   hold.engine_out       116.7   110.1  -6.6
   func SS   setup.counter_out     542.1   564.0  +21.9
   func SS   hold.counter_out      83.0    78.5   -4.5
   func SS   setup.counter_in      475.7   475.6  -0.1
   func SS   hold.counter_in       166.0   165.7  -0.3
   func SS   setup.table_in        398.0   377.2  -20.8
   func SS   hold.table_in         103.2   100.0  -3.2
   func SS   setup.table_out       475.4   485.1  +9.7
   func SS   hold.table_out        115.6   113.5  -2.1
   func SS   setup.bus_write_data  650.9   650.9  +0.0
   func SS   hold.bus_write_data   60.3    60.3   +0.0
   func FF   reg_min               285.3   285.3  +0.0
   func FF   reg_mean              293.3   293.5  +0.2
   func FF   reg_max               304.9   304.5  -0.4
   func FF   block_pin.u_port0     176.9   181.8  +4.9
   func FF   block_slew.u_port0    20.5    10.0   -10.5
   func FF   block_reg.u_port0     292.5   295.2  +2.7
   func FF   block_pin.u_port1     180.7   182.0  +1.3
   func FF   block_slew.u_port1    27.2    14.8   -12.4
   func FF   block_reg.u_port1     297.4   296.5  -0.9
   func FF   block_pin.u_port2     185.9   187.8  +1.9
   func FF   block_slew.u_port2    35.2    14.7   -20.5
   func FF   block_reg.u_port2     304.1   302.3  -1.8
   func FF   block_pin.u_port3     188.5   189.9  +1.4
   func FF   block_slew.u_port3    27.1    14.8   -12.3
   func FF   block_reg.u_port3     305.2   304.4  -0.8
   func FF   setup.desc_ready      251.7   257.7  +6.0
   func FF   hold.desc_ready       10.5    10.7   +0.2
   func FF   setup.head_in         336.0   345.2  +9.2
   func FF   hold.head_in          8.8     10.0   +1.2
   func FF   setup.head_ready      354.3   354.0  -0.3
   func FF   hold.head_ready       78.8    80.8   +2.0
   func FF   setup.verdict_in      340.1   346.6  +6.5
   func FF   hold.verdict_in       11.2    15.4   +4.2
   func FF   setup.engine_out      346.9   350.6  +3.7
   func FF   hold.engine_out       57.6    54.5   -3.1
   func FF   setup.counter_out     736.6   746.4  +9.8
   func FF   hold.counter_out      31.7    32.2   +0.5
   func FF   setup.counter_in      738.7   737.2  -1.5
   func FF   hold.counter_in       66.1    67.4   +1.3
   func FF   setup.table_in        702.0   690.1  -11.9
   func FF   hold.table_in         36.1    41.9   +5.8
   func FF   setup.table_out       683.0   684.9  +1.9
   func FF   hold.table_out        59.4    57.2   -2.2
   func FF   setup.bus_write_data  805.2   805.2  +0.0
   func FF   hold.bus_write_data   27.1    27.1   +0.0
   shift SS  hold.desc_ready       64.1    63.0   -1.1
   shift SS  hold.head_in          67.3    62.3   -5.0
   shift SS  hold.head_ready       149.8   152.5  +2.7
   shift SS  hold.verdict_in       75.0    82.8   +7.8
   shift SS  hold.engine_out       102.7   97.2   -5.5
   shift SS  hold.counter_out      83.0    78.5   -4.5
   shift SS  hold.counter_in       166.0   165.7  -0.3
   shift SS  hold.table_in         103.2   100.0  -3.2
   shift SS  hold.table_out        115.6   113.5  -2.1
   shift SS  hold.bus_write_data   62.4    61.7   -0.7
   shift FF  hold.desc_ready       19.3    18.5   -0.8
   shift FF  hold.head_in          17.6    17.7   +0.1
   shift FF  hold.head_ready       69.1    72.4   +3.3
   shift FF  hold.verdict_in       20.1    23.1   +3.0
   shift FF  hold.engine_out       47.9    46.1   -1.8
   shift FF  hold.counter_out      31.7    32.2   +0.5
   shift FF  hold.counter_in       66.1    67.4   +1.3
   shift FF  hold.table_in         36.1    41.9   +5.8
   shift FF  hold.table_out        59.4    57.2   -2.2
   shift FF  hold.bus_write_data   54.0    53.5   -0.5
   ========  ====================  ======  =====  ======

.. table:: Partition tree stage, 1.1 GHz, run R22 against release 1.6

   ========  =================  ======  =====  ======
   Mode      Figure (ps)        Before  After  Change
   ========  =================  ======  =====  ======
   func SS   reg_min            209.8   203.9  -5.9
   func SS   reg_mean           211.9   206.2  -5.7
   func SS   reg_max            216.7   210.6  -6.1
   func SS   regfile_min        185.7   194.4  +8.7
   func SS   regfile_max        199.7   209.4  +9.7
   func SS   setup.desc_ready   54.1    11.4   -42.7
   func SS   hold.desc_ready    57.5    72.9   +15.4
   func SS   setup.head_in      155.3   155.3  +0.0
   func SS   hold.head_in       30.1    23.2   -6.9
   func SS   setup.head_ready   182.1   182.2  +0.1
   func SS   hold.head_ready    117.1   117.2  +0.1
   func SS   setup.verdict_in   114.2   128.8  +14.6
   func SS   hold.verdict_in    28.8    27.6   -1.2
   func SS   setup.engine_out   184.2   184.2  +0.0
   func SS   hold.engine_out    78.7    79.3   +0.6
   func SS   setup.counter_out  38.3    38.3   +0.0
   func SS   hold.counter_out   119.9   120.0  +0.1
   func SS   setup.counter_in   119.9   119.4  -0.5
   func SS   hold.counter_in    48.8    48.3   -0.5
   func SS   setup.table_in     56.4    53.7   -2.7
   func SS   hold.table_in      32.0    22.5   -9.5
   func SS   setup.table_out    56.4    55.9   -0.5
   func SS   hold.table_out     134.4   135.0  +0.6
   func FF   reg_min            119.4   116.8  -2.6
   func FF   reg_mean           122.8   120.6  -2.2
   func FF   reg_max            129.2   126.6  -2.6
   func FF   regfile_min        105.6   114.8  +9.2
   func FF   regfile_max        116.5   127.1  +10.6
   func FF   setup.desc_ready   232.3   206.9  -25.4
   func FF   hold.desc_ready    10.7    14.8   +4.1
   func FF   setup.head_in      279.4   279.3  -0.1
   func FF   hold.head_in       11.4    9.1    -2.3
   func FF   setup.head_ready   284.2   284.2  +0.0
   func FF   hold.head_ready    62.3    62.3   +0.0
   func FF   setup.verdict_in   281.2   289.1  +7.9
   func FF   hold.verdict_in    10.6    8.6    -2.0
   func FF   setup.engine_out   301.5   301.5  +0.0
   func FF   hold.engine_out    38.8    39.5   +0.7
   func FF   setup.counter_out  155.8   155.8  +0.0
   func FF   hold.counter_out   66.7    66.7   +0.0
   func FF   setup.counter_in   202.0   201.3  -0.7
   func FF   hold.counter_in    12.3    11.6   -0.7
   func FF   setup.table_in     165.4   162.3  -3.1
   func FF   hold.table_in      15.9    14.7   -1.2
   func FF   setup.table_out    140.6   140.0  -0.6
   func FF   hold.table_out     77.6    76.6   -1.0
   shift SS  hold.desc_ready    57.5    72.9   +15.4
   shift SS  hold.head_in       30.1    23.2   -6.9
   shift SS  hold.head_ready    117.1   117.2  +0.1
   shift SS  hold.verdict_in    28.8    27.6   -1.2
   shift SS  hold.engine_out    78.7    79.3   +0.6
   shift SS  hold.counter_out   119.9   120.0  +0.1
   shift SS  hold.counter_in    48.8    48.3   -0.5
   shift SS  hold.table_in      32.0    22.5   -9.5
   shift SS  hold.table_out     134.4   135.0  +0.6
   shift FF  hold.desc_ready    10.7    14.8   +4.1
   shift FF  hold.head_in       11.4    9.1    -2.3
   shift FF  hold.head_ready    62.3    62.3   +0.0
   shift FF  hold.verdict_in    10.6    8.6    -2.0
   shift FF  hold.engine_out    38.8    39.5   +0.7
   shift FF  hold.counter_out   66.7    66.7   +0.0
   shift FF  hold.counter_in    12.3    11.6   -0.7
   shift FF  hold.table_in      15.9    14.7   -1.2
   shift FF  hold.table_out     77.6    76.6   -1.0
   ========  =================  ======  =====  ======

.. table:: Top tree stage, 1.1 GHz, run R22 (3_cts) against release 1.6 (3_1_views)

   ========  ====================  ======  =====  ======
   Mode      Figure (ps)           Before  After  Change
   ========  ====================  ======  =====  ======
   func SS   reg_min               484.8   480.0  -4.8
   func SS   reg_mean              492.5   490.2  -2.3
   func SS   reg_max               503.5   499.6  -3.9
   func SS   block_pin.u_port0     298.2   304.2  +6.0
   func SS   block_slew.u_port0    36.2    16.5   -19.7
   func SS   block_reg.u_port0     492.1   492.5  +0.4
   func SS   block_pin.u_port1     303.0   305.3  +2.3
   func SS   block_slew.u_port1    40.3    24.5   -15.8
   func SS   block_reg.u_port1     498.1   496.0  -2.1
   func SS   block_pin.u_port2     317.0   319.6  +2.6
   func SS   block_slew.u_port2    40.1    24.5   -15.6
   func SS   block_reg.u_port2     512.1   510.3  -1.8
   func SS   block_pin.u_port3     300.6   306.5  +5.9
   func SS   block_slew.u_port3    42.5    20.9   -21.6
   func SS   block_reg.u_port3     496.2   496.1  -0.1
   func SS   setup.desc_ready      -14.1   -29.7  -15.6
   func SS   hold.desc_ready       75.0    90.3   +15.3
   func SS   setup.head_in         82.4    80.6   -1.8
   func SS   hold.head_in          61.4    56.9   -4.5
   func SS   setup.head_ready      129.7   127.5  -2.2
   func SS   hold.head_ready       146.5   148.6  +2.1
   func SS   setup.verdict_in      -23.5   -15.3  +8.2
   func SS   hold.verdict_in       64.5    55.3   -9.2
   func SS   setup.engine_out      57.1    52.3   -4.8
   func SS   hold.engine_out       114.6   109.5  -5.1
   func SS   setup.counter_out     501.0   502.8  +1.8
   func SS   hold.counter_out      78.0    71.6   -6.4
   func SS   setup.counter_in      363.0   352.6  -10.4
   func SS   hold.counter_in       133.9   139.5  +5.6
   func SS   setup.table_in        341.4   339.4  -2.0
   func SS   hold.table_in         93.8    90.3   -3.5
   func SS   setup.table_out       389.1   381.9  -7.2
   func SS   hold.table_out        113.8   110.7  -3.1
   func SS   setup.bus_write_data  641.6   641.6  +0.0
   func SS   hold.bus_write_data   87.4    87.4   +0.0
   func FF   reg_min               290.4   288.2  -2.2
   func FF   reg_mean              295.9   294.7  -1.2
   func FF   reg_max               301.0   299.4  -1.6
   func FF   block_pin.u_port0     179.3   183.4  +4.1
   func FF   block_slew.u_port0    19.8    9.3    -10.5
   func FF   block_reg.u_port0     294.5   301.2  +6.7
   func FF   block_pin.u_port1     183.2   183.5  +0.3
   func FF   block_slew.u_port1    26.8    13.8   -13.0
   func FF   block_reg.u_port1     299.6   302.5  +2.9
   func FF   block_pin.u_port2     196.7   197.0  +0.3
   func FF   block_slew.u_port2    26.7    13.8   -12.9
   func FF   block_reg.u_port2     313.1   315.9  +2.8
   func FF   block_pin.u_port3     191.0   192.3  +1.3
   func FF   block_slew.u_port3    28.1    11.6   -16.5
   func FF   block_reg.u_port3     307.7   310.7  +3.0
   func FF   setup.desc_ready      210.2   203.7  -6.5
   func FF   hold.desc_ready       20.2    27.6   +7.4
   func FF   setup.head_in         265.7   260.7  -5.0
   func FF   hold.head_in          11.0    11.3   +0.3
   func FF   setup.head_ready      271.3   270.3  -1.0
   func FF   hold.head_ready       64.2    67.9   +3.7
   func FF   setup.verdict_in      237.8   246.3  +8.5
   func FF   hold.verdict_in       14.0    14.0   +0.0
   func FF   setup.engine_out      268.5   263.5  -5.0
   func FF   hold.engine_out       50.3    49.5   -0.8
   func FF   setup.counter_out     674.0   676.5  +2.5
   func FF   hold.counter_out      28.1    27.5   -0.6
   func FF   setup.counter_in      635.7   630.5  -5.2
   func FF   hold.counter_in       55.3    57.6   +2.3
   func FF   setup.table_in        617.1   609.1  -8.0
   func FF   hold.table_in         35.6    35.7   +0.1
   func FF   setup.table_out       588.4   585.2  -3.2
   func FF   hold.table_out        50.0    50.6   +0.6
   func FF   setup.bus_write_data  798.7   798.7  +0.0
   func FF   hold.bus_write_data   35.5    35.5   +0.0
   shift SS  hold.desc_ready       70.1    87.1   +17.0
   shift SS  hold.head_in          56.5    53.7   -2.8
   shift SS  hold.head_ready       152.7   153.0  +0.3
   shift SS  hold.verdict_in       59.6    52.1   -7.5
   shift SS  hold.engine_out       120.8   113.9  -6.9
   shift SS  hold.counter_out      78.0    71.6   -6.4
   shift SS  hold.counter_in       133.9   139.5  +5.6
   shift SS  hold.table_in         93.8    90.3   -3.5
   shift SS  hold.table_out        113.8   110.7  -3.1
   shift SS  hold.bus_write_data   76.1    74.4   -1.7
   shift FF  hold.desc_ready       20.1    29.5   +9.4
   shift FF  hold.head_in          11.0    13.2   +2.2
   shift FF  hold.head_ready       64.7    66.2   +1.5
   shift FF  hold.verdict_in       13.9    15.9   +2.0
   shift FF  hold.engine_out       50.9    47.9   -3.0
   shift FF  hold.counter_out      28.1    27.5   -0.6
   shift FF  hold.counter_in       55.3    57.6   +2.3
   shift FF  hold.table_in         35.6    35.7   +0.1
   shift FF  hold.table_out        50.0    50.6   +0.6
   shift FF  hold.bus_write_data   63.4    63.6   +0.2
   ========  ====================  ======  =====  ======


The partition's registers sit 5.8 ps earlier than R22's at SS and 2.0 ps
at FF from the pin (5.7 and 2.2 ps at 1.1 GHz), on estimated wires with
the stated edge; the views' latency from the pin, on the routed layouts,
is given in section 4. The register files, whose branch now follows the
entry buffer, are 8 to 11 ps later than R22's, 15 to 33 ps after their
aim of 30 ps ahead of the registers' mean. At the top, the registers are
R22's within 0.6 ps at 1.0 GHz; at 1.1 GHz the leaf resizes of the
partition pins moved them 2.3 ps earlier at SS. Each partition's
registers arrive within 1.1 ps of R22's at SS at 1.0 GHz but for
``u_port2`` (8.6 ps earlier, against the tree stage's own figure as
saved), and within 2.3 ps at 1.1 GHz; at FF they lie 1.8 ps earlier to
6.7 ps later. The boundary groups move by up to 43 ps in either direction
at the tree stage, where the estimate reads the top's long scan and
engine wires pessimistically; the sign-off figures of section 4 are the
ones that count.

2 Trials
--------

Partition structure, 1.0 GHz tree stage, registers' mean and register
files against R22 at SS (a gate branch offset is the flow's, from its aim):

.. table:: Clock entry structures tried

   ==================================================  =================  ===================  ==========
   Structure                                           Registers          Register files       Kept
   ==================================================  =================  ===================  ==========
   Entry in place of the root, gates' root (BUFx12)    +3.7 ps            33 ps later, 28 to   no
   at the gates' centre, BUFx4 branches                                   40 ps after the aim
   Entry drives the branch buffers, no gates' root     +46 ps             early                no
   Gates' root drives the 24 gates, no branches        +8 to +10 ps       spread 40 to 60 ps   no
   Gates' root beside the entry                        +0.5 ps            40 to 80 ps late     no
   BUFx16f root at the gates' centre, BUFx6f branches  +10.3 ps           within tolerance     no
   BUFx16f root beside the tree's first level,         +3.7 ps            +10 ps, 6 to 19 ps   yes
   BUFx6f branches                                                        after the aim
   The same, first level a BUFx12f                     views -3.5 ps SS,  16 to 34 ps after    yes
                                                       +0.2 ps FF         the aim
   ==================================================  =================  ===================  ==========

With the first level left a BUFx12, the routed partition's views read the
latency from the pin 5.3 ps (SS) and 5.2 ps (FF) over R22's at 1.0 GHz and
8.2 and 8.9 ps at 1.1 GHz, since the entry drives the gates' root as well
as the first level. A BUFx16f there gave -3.9/+1.6 and -0.9/+5.5 ps, and a
BUFx12f -3.5/+0.2 and +0.3/+5.1 ps, which release 1.6 keeps; the register
files then sit later against their aim, within the clock spread check's
45.5 ps.

Constraints. A stated transition on ``clk`` in place of the driving cell
changed what the flow built before the tree: with it the partition's
placed DEF differed from R22's, and the tree builder, which sizes the
root for the port's edge, made the root drive nine second-level buffers
in place of one. Kept to the tree and later, it then failed the sign-off's
constraint check::

    FAIL  sdc          20 of 22 items passed, 204 s
            fail driver/func: clk: no set_driving_cell for both edges, min and max
            fail driver/shift: clk: no set_driving_cell for both edges, min and max

``clk`` therefore keeps its driving cell, which into the new pin gives
15.3 to 17.0 ps at SS and 7.7 to 8.1 ps at FF, and ``check-clock-pins``
holds the top's delivered edges to the range that the integration notes
promise.

Top. Built over the new views, the top's tree came out another tree: the
top's registers moved 15.9 ps earlier at SS and the partition pins up to
47 ps. The top's tree stage therefore reads release 1.4's partition views
(rebuilt by the flow in ``port_1.4`` to run R22's final DEF), and equals
R22's tree stage by checksum at both grades. Stage ``3_1_views`` then
reads the new views: balanced into the 15 ps band as before, the pins
stayed up to 15 ps early; matched to their saved tree-stage arrival by a
leaf resize and at most one buffer, they land within 2 ps at SS.

1.1 GHz. The first full trial read flat setup at -11.3 ps and top setup
+1.7 ps (R22: +20.4 and +41.2). The partition's tree stage had not upsized
the ``desc_ready`` cone as R22's had (26.2 ps against 54.1 ps at SS), and
its hold repair had put one more, or a larger, hold cell on four scan
input chains, which the top's scan ports reach across the die. Repairing
the ``desc_ready`` paths against a budget 40 ps tighter (flow only) and
making the scan chains' hold cells smaller in the routed ECO while each
path keeps 15 ps of hold (9 cells; at 12 ps the partition's sign-off read
9.6 ps) gave flat +24.4 ps and top +34.7 ps on the trial layout.

3 Sign-off
----------

``make release`` on commit 67edd27 started at 17:13 and stopped after 68
minutes, in ``make signoff``, at the 1.1 GHz grade's project checks: the
clock spread check reads each level's settings in an interpreter of its
own, where the partition's grade settings found no ``::clock_entry``
(``can't read "::clock_entry": no such variable``). Every sign-off had
passed by then. Commit 58a586d sets the variable in that interpreter and
changes no flow input; the rest of the release target (the grade's checks,
both hand-offs, the documents' tables and picture, the release bars with
the proofs beside them) then ran on it in the same clone and build folder,
by the recipe's own targets in its order (``r24b.sh`` in the build area,
not committed). The run is therefore one release target in two parts, not
one uninterrupted ``make release``.

::

    space-check: 75 GB free under build/, a whole run needs 25 GB (run R22)
    port_1.4/final/msrx_port.def: OK        (each grade, against run R22's final DEF)
    port/2_place/2_place.def: OK            (each grade, against run R22)
    port/views/msrx_port.lef: OK            (each grade, against release 1.2)
    top/2_place/2_place.def: OK             (each grade, against run R22)
    top/views/msrx_top.lef: OK              (each grade, against release 1.2)
    SIGNOFF PASS msrx_port: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top: 30 passed; not applicable: antenna, rebuilt, faults, record
    SIGNOFF PASS msrx_port_g1100: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS msrx_top_g1100: 30 passed; not applicable: antenna, rebuilt, faults, record
    11 passed, 0 failed                     (project checks, 1.0 GHz, commit 67edd27)
    10 passed, 1 failed                     (project checks, 1.1 GHz, commit 67edd27: clock spread script)
    11 passed, 0 failed                     (project checks, 1.1 GHz, commit 58a586d)

The new clock pin check read, at SS and FF in the functional mode (the
shift mode's edges are the same, and TT lies between)::

    clock_pins: u_port3/clk SS func 18.3 to 23.8 ps (stated 6.0 to 25.0 ps)     (1.0 GHz, slowest)
    clock_pins: u_port0/clk FF func 7.2 to 8.6 ps (stated 6.0 to 25.0 ps)       (1.0 GHz, fastest)
    clock_pins: u_port2/clk SS func 17.4 to 22.1 ps (stated 6.0 to 25.0 ps)     (1.1 GHz, slowest)
    clock_pins: u_port0/clk FF func 6.8 to 7.9 ps (stated 6.0 to 25.0 ps)       (1.1 GHz, fastest)

4 Figures
---------

The figures of each grade against run R23's, with the targets' bands, are
in the releases document, section 2.4, and the pin's capacitance and the
transitions at each pin in the integration notes, section 8.6. The
partition's Liberty views give the ``clk`` pin 1.36, 1.45 and 1.59 fF at
SS, TT and FF (1.37, 1.46 and 1.60 fF at 1.1 GHz).

5 Release bars and proofs
-------------------------

The second part (commit 58a586d) ran the 1.1 GHz grade's checks, both
hand-offs, the documents' tables and pictures, and the release bars one at
a time, with the proofs beside them, in 85 minutes.

::

    11 passed, 0 failed                     (project checks, 1.1 GHz)
    SIGNOFF PASS msrx_port: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top: 31 passed; not applicable: antenna, rebuilt, faults
    SIGNOFF PASS msrx_port_g1100: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS msrx_top_g1100: 31 passed; not applicable: antenna, rebuilt, faults
    release checks: 4 passed, 0 failed
    head_in_cone_prove   DONE (PASS, rc=0)    (k-induction, 24 s)
    head_in_valid: UNDECIDED after 60 minutes, no pass (last engine line: engine_0: 13 +)
    head_in_prove: UNDECIDED after 60 minutes, no pass (last engine line: frame 24)

``make proofs`` passed every task: ``bound_128`` and ``bound_32``,
``reach_24`` found its trace, ``gate_scan_low`` and ``gate_scan_free``
passed, ``gate_wrong_enable`` and ``head_in_raw`` found their differences
as they must, and ``head_in_cone_prove`` passed.

6 Not run
---------

``make model``, ``make unit`` and ``make bench-depths`` did not run on
release 1.6; its RTL and benches are release 1.4's, and the sign-off
command ran both levels' benches with mutation and the gate-level runs
on the new netlists. The 1.1 GHz trial layouts that chose the flow's
settings were read only through the sign-off's slack check, the flat
check and the tree-stage measurement, not by whole sign-off runs.
``make view-delta`` against release 1.5 was not run; the view figures that
moved are in the integration notes, section 8.6.

7 CI
----

``make ci`` through ``.ci/run`` with an empty ``HOME``, on a fresh clone of
commit 3a9fe96 (the release commit plus the measurement target, the window
table's run name and documents) with 8 threads, passed 11 of 11 steps in
855 s.
