Power budget of release 1.0.1
=============================

``make power-budget`` splits the standard cells' power at the typical corner by clock branch and by kind of cell,
for the processing window of the workload run (full load) and the idle run. It builds the final netlist under the
testbench and records both windows exactly as ``make idle-power`` does, in its own work folder (build/power/budget),
and reads the activity into the timer with the SPEF beside the database. It ran at commit b14998f on the final
databases of release 1.0.1, commit 8184a7a (run records "Release 1.0.1, final revision" and "Release 1.0.1, base
revision"), which were read in place and not copied::

   make power-budget POWER_DB=<final run>/flow/results/ihp-sg13g2/drm_demap/base/6_final.odb
   make power-budget REVISION=base POWER_DB=<base run>/flow_base/results/ihp-sg13g2/drm_demap/base/6_final.odb

Both passed, the final revision in 5 min 44 s and the base revision in 4 min 23 s at four threads, most of it the
bench build and the two pairs of simulations. The netlists and the SAIF files of both windows came out byte for byte
those of the release runs' ``make idle-power``, and report_power's groups are the same, so the totals equal
idle-power's: 2.628 mW idle and 42.904 mW at full load on the final revision, 2.425 mW and 40.082 mW on the base
revision. ``make idle-power`` of commit b14998f, whose script now also serves the budget, printed the same 2.628 mW
against 42.904 mW (6.1%) on the final revision's database in 5 min 19 s. The classified cells sum to report_power's
standard cells within 0.0004%. The base revision's idle sum prints as 2.426 mW against report_power's 2.425 mW because
report_power's groups add to 2.4254996 mW and the classified cells to a few nW more.

Classes
-------

Each clock is followed from its port through buffers, inverters, delay cells and clock gates. A cell below a root
gate (u_cg_store, u_cg_lanes, u_cg_bank, u_cg_stream, u_cg_reenc) is on that gate's branch, and a cell below
clkroot_free is on the running branch. A cell above them is on the one branch that it feeds, or else on the hub and
trunk, so the balancing delays in front of clkroot_free count with the running branch. The kind of a clock cell is
read from the name that its builder gives it (the tree scripts, the tree builder and the ECO stage), and the clock
gates below the root gates are enable gates. A register is on the branch of its clock pin and in the unit of its
top-level instance. Every other standard cell is logic or a physical cell, and the SRAMs are shown apart. The report
fails on a cell that no rule takes, on a classified sum more than 0.1% from report_power's standard cells, on a pin
without activity and on a database without a clock tree. ``make power-budget-bad`` fails as it must on release
1.0.1's final-revision 3_place.odb ("MISS 6858 of 6858 sinks of clk_core have no clock buffer ahead of them ...: no
clock tree") and on a copy of its 6_final.odb with one more buffer in front of a store macro's clock pin ("MISS 1
cells unclassified, first clock_stray_buffer (sg13g2_buf_8 on the clk_core tree)"), in 8 s, since both stop before
the simulations.

Some cells take a class only by a rule that is worth stating:

- 225 registers of the final revision (219 of the base revision) carry no unit prefix, because synthesis names a
  register after the top-level net that it drives where that net joins two units (frame_config, m_metric_tdata,
  store_write_data and others). They are listed as top level.
- The FIFO's two-port SRAM is clocked from the running branch and from clk_fe, and is listed under both.
- The tree builder's dummy loads (clkload, 373 inverters and 29 buffers on the final revision) load nothing and are
  counted as tree cells of their branch.
- One sg13g2_buf_16 on clk_fe (wire24369) comes from the tree builder's repair of long clock wires.
- Two ECO SRAM clock delays sit on the running branch, in front of the FIFO's clk_core pin (B_CLK).

Findings
--------

At idle the running branch draws 2.390 of the final revision's 2.628 mW (91%): 1.310 mW in its tree, 0.639 mW in
its 81 balancing delays and 0.441 mW in its registers. The hub and trunk draw 0.075 mW, clk_fe's tree and registers
0.143 mW, and the five closed branches 0.014 mW together, of which their root gates draw 0.007 mW. The base
revision is the same in kind, with 2.198 of 2.425 mW on the running branch and 54 balancing delays drawing 0.434
mW. At full load the bank branch draws 22.932 of 42.904 mW, and the balancing delays of clk_core 4.772 mW.

These agree with the integration notes (Power), which put 1.322 mW of the idle clock tree in the trunk and ungated
branch's buffers and 0.646 mW in 84 balancing delays. The budget finds 1.322 mW in 204 such buffers (the trunk's 3,
clkroot_free, 14 fan and spoke buffers, 9 region and direct buffers and 177 tree builder buffers), where the notes
give 57, and 0.645 mW in the 84 balancing delays of the running branch and clk_fe.

Not checked
-----------

``make power-budget-bad`` proves the missing tree and the unclassified cell. The 0.1% sum and the missing activity
were not seen to fail on a bad input, and the activity check is idle-power's own. No routed database of the
current RTL was at hand, so its root gates were seen only on its floorplan (2_floorplan.odb, which fails for want of a
tree), where u_cg_running is found always open and u_cg_control gated. A clock tree run of that RTL (make cts)
ended on a termination signal during placement, so the names of its tree's cells have not been through the report.

Final revision
--------------

Standard-cell power by kind (mW)

============================  ======  =====  =========
kind                          cells   idle   full load
============================  ======  =====  =========
clock tree                      3510  2.137     23.143
clock tree: hub and trunk          3  0.075      0.075
clock tree: root gates             5  0.007      0.019
clock tree: gated branches      2390  0.003     16.864
clock tree: running branch       298  1.310      1.310
clock tree: balancing delays     772  0.640      4.772
clock tree: clk_fe                42  0.102      0.104
registers                       6927  0.485     13.821
logic                          42639  0.005      5.939
physical cells                131337  0.000      0.000
standard cells                184413  2.628     42.904
SRAMs (apart)                     14  0.051     25.242
============================  ======  =====  =========

Clock branches, idle (mW)

===============================  =========  =====  ================  =========  =====
branch                           root gate  tree   balancing delays  registers  total
===============================  =========  =====  ================  =========  =====
hub and trunk                        0.000  0.075             0.000      0.000  0.075
bank (u_cg_bank)                     0.001  0.001             0.000      0.002  0.004
lanes (u_cg_lanes)                   0.001  0.001             0.000      0.001  0.003
reenc (u_cg_reenc)                   0.001  0.000             0.000      0.000  0.002
store (u_cg_store)                   0.001  0.001             0.000      0.001  0.003
stream (u_cg_stream)                 0.001  0.000             0.000      0.000  0.002
running (clkroot_free, ungated)      0.000  1.310             0.639      0.441  2.390
clk_fe                               0.000  0.096             0.006      0.041  0.143
===============================  =========  =====  ================  =========  =====

Clock branches, full load (mW)

===============================  =========  ======  ================  =========  ======
branch                           root gate  tree    balancing delays  registers  total
===============================  =========  ======  ================  =========  ======
hub and trunk                        0.000   0.075             0.000      0.000   0.075
bank (u_cg_bank)                     0.006  11.703             2.989      8.234  22.932
lanes (u_cg_lanes)                   0.005   3.044             0.596      3.382   7.027
reenc (u_cg_reenc)                   0.003   0.539             0.115      0.434   1.091
store (u_cg_store)                   0.002   1.156             0.210      0.851   2.218
stream (u_cg_stream)                 0.003   0.422             0.223      0.401   1.049
running (clkroot_free, ungated)      0.000   1.310             0.639      0.473   2.423
clk_fe                               0.000   0.097             0.006      0.046   0.150
===============================  =========  ======  ================  =========  ======

Clock tree cells by branch and kind (mW)

===============================  ===========================  =====  =====  =========
branch                           kind                         cells  idle   full load
===============================  ===========================  =====  =====  =========
hub and trunk                    trunk buffers                    3  0.075      0.075
bank (u_cg_bank)                 root gates                       1  0.001      0.006
bank (u_cg_bank)                 enable gates                   187  0.000      0.879
bank (u_cg_bank)                 root buffers                     1  0.000      0.023
bank (u_cg_bank)                 fan and spoke buffers           38  0.000      1.073
bank (u_cg_bank)                 region and direct buffers       29  0.000      0.525
bank (u_cg_bank)                 tree builder buffers           489  0.001      7.077
bank (u_cg_bank)                 tree builder loads             130  0.000      0.310
bank (u_cg_bank)                 leaf buffers of small gates    119  0.000      0.892
bank (u_cg_bank)                 fanout split buffers            18  0.000      0.709
bank (u_cg_bank)                 balancing delays               379  0.000      2.989
bank (u_cg_bank)                 SRAM branch buffers             11  0.000      0.164
bank (u_cg_bank)                 ECO SRAM clock delays           18  0.000      0.043
bank (u_cg_bank)                 ECO clock slew buffers           1  0.000      0.007
lanes (u_cg_lanes)               root gates                       1  0.001      0.005
lanes (u_cg_lanes)               enable gates                    30  0.000      0.069
lanes (u_cg_lanes)               root buffers                     1  0.000      0.013
lanes (u_cg_lanes)               fan and spoke buffers           25  0.000      0.406
lanes (u_cg_lanes)               region and direct buffers       22  0.000      0.244
lanes (u_cg_lanes)               tree builder buffers           366  0.001      1.964
lanes (u_cg_lanes)               tree builder loads             103  0.000      0.018
lanes (u_cg_lanes)               leaf buffers of small gates      7  0.000      0.027
lanes (u_cg_lanes)               fanout split buffers            22  0.000      0.304
lanes (u_cg_lanes)               balancing delays               125  0.000      0.596
reenc (u_cg_reenc)               root gates                       1  0.001      0.003
reenc (u_cg_reenc)               enable gates                     2  0.000      0.002
reenc (u_cg_reenc)               root buffers                     1  0.000      0.013
reenc (u_cg_reenc)               fan and spoke buffers            7  0.000      0.075
reenc (u_cg_reenc)               region and direct buffers        6  0.000      0.043
reenc (u_cg_reenc)               tree builder buffers            57  0.000      0.338
reenc (u_cg_reenc)               tree builder loads              22  0.000      0.002
reenc (u_cg_reenc)               fanout split buffers             4  0.000      0.066
reenc (u_cg_reenc)               balancing delays                34  0.000      0.115
store (u_cg_store)               root gates                       1  0.001      0.002
store (u_cg_store)               enable gates                    35  0.000      0.033
store (u_cg_store)               root buffers                     1  0.000      0.007
store (u_cg_store)               fan and spoke buffers           35  0.000      0.289
store (u_cg_store)               region and direct buffers       25  0.000      0.147
store (u_cg_store)               tree builder buffers           243  0.000      0.654
store (u_cg_store)               tree builder loads              74  0.000      0.003
store (u_cg_store)               leaf buffers of small gates      8  0.000      0.007
store (u_cg_store)               fanout split buffers             6  0.000      0.011
store (u_cg_store)               balancing delays                85  0.000      0.210
store (u_cg_store)               ECO SRAM clock delays            7  0.000      0.005
store (u_cg_store)               ECO clock slew buffers           1  0.000      0.000
stream (u_cg_stream)             root gates                       1  0.001      0.003
stream (u_cg_stream)             enable gates                    44  0.000      0.029
stream (u_cg_stream)             root buffers                     1  0.000      0.014
stream (u_cg_stream)             fan and spoke buffers           13  0.000      0.152
stream (u_cg_stream)             region and direct buffers        8  0.000      0.070
stream (u_cg_stream)             tree builder buffers           138  0.000      0.143
stream (u_cg_stream)             tree builder loads              22  0.000      0.005
stream (u_cg_stream)             leaf buffers of small gates     13  0.000      0.009
stream (u_cg_stream)             balancing delays                68  0.000      0.223
running (clkroot_free, ungated)  enable gates                    40  0.054      0.054
running (clkroot_free, ungated)  root buffers                     1  0.032      0.032
running (clkroot_free, ungated)  fan and spoke buffers           14  0.379      0.379
running (clkroot_free, ungated)  region and direct buffers        9  0.175      0.175
running (clkroot_free, ungated)  tree builder buffers           177  0.661      0.661
running (clkroot_free, ungated)  tree builder loads              42  0.004      0.004
running (clkroot_free, ungated)  leaf buffers of small gates     13  0.000      0.000
running (clkroot_free, ungated)  balancing delays                81  0.639      0.639
running (clkroot_free, ungated)  ECO SRAM clock delays            2  0.004      0.004
clk_fe                           enable gates                     3  0.001      0.001
clk_fe                           region and direct buffers        1  0.005      0.005
clk_fe                           tree builder buffers            24  0.076      0.077
clk_fe                           tree builder loads               9  0.001      0.001
clk_fe                           leaf buffers of small gates      1  0.000      0.000
clk_fe                           balancing delays                 3  0.006      0.006
clk_fe                           wire repair buffers              1  0.014      0.014
===============================  ===========================  =====  =====  =========

Registers by unit (mW)

============  =====  =====  =========
unit          cells  idle   full load
============  =====  =====  =========
u_cell_fifo     350  0.295      0.334
u_cell_perm      64  0.004      0.007
u_cell_store   1017  0.001      0.851
u_frame_ctrl    274  0.056      0.056
u_level        4993  0.027     12.370
u_rst_core        2  0.008      0.008
u_rst_fe          2  0.002      0.002
top level       225  0.094      0.194
============  =====  =====  =========

Registers by unit and branch (mW)

============  =======  =====  =====  =========
unit          branch   cells  idle   full load
============  =======  =====  =====  =========
u_cell_fifo   running    261  0.256      0.290
u_cell_fifo   clk_fe      89  0.038      0.044
u_cell_perm   running     64  0.004      0.007
u_cell_store  store     1017  0.001      0.851
u_frame_ctrl  running    274  0.056      0.056
u_level       bank      2470  0.002      8.224
u_level       lanes     1794  0.001      3.382
u_level       reenc      295  0.000      0.431
u_level       stream     426  0.000      0.307
u_level       running      8  0.023      0.024
u_rst_core    running      2  0.008      0.008
u_rst_fe      clk_fe       2  0.002      0.002
top level     bank         3  0.000      0.009
top level     reenc        2  0.000      0.003
top level     stream      70  0.000      0.094
top level     running    150  0.094      0.088
============  =======  =====  =====  =========

Logic and physical cells by kind (mW)

=====================  ======  =====  =========
kind                   cells   idle   full load
=====================  ======  =====  =========
buffers and inverters    8910  0.001      2.582
delay cells              1161  0.001      0.149
gates                   24231  0.003      3.208
tie cells                8337  0.001      0.001
antenna diodes            514  0.000      0.000
fill cells             130823  0.000      0.000
=====================  ======  =====  =========

SRAMs by unit, apart from the standard cells (mW)

============  ==================  =====  =====  =========
unit          branch              cells  idle   full load
============  ==================  =====  =====  =========
u_cell_fifo   clk_fe and running      1  0.040      0.056
u_cell_store  store                   5  0.008      0.073
u_level       bank                    8  0.003     25.113
============  ==================  =====  =====  =========

Against report_power's groups (mW)

=========  ==========  =============  ======  ==============  ==========  ============  ======
window     sequential  combinational  clock   standard cells  classified  difference %  macros
=========  ==========  =============  ======  ==============  ==========  ============  ======
idle            0.485          0.005   2.137           2.628       2.628       -0.0000   0.051
full load      13.821          5.939  23.143          42.904      42.904       +0.0003  25.242
=========  ==========  =============  ======  ==============  ==========  ============  ======

Base revision
-------------

Standard-cell power by kind (mW)

============================  ======  =====  =========
kind                          cells   idle   full load
============================  ======  =====  =========
clock tree                      3299  1.962     21.479
clock tree: hub and trunk          3  0.074      0.074
clock tree: root gates             5  0.007      0.019
clock tree: gated branches      2307  0.003     16.128
clock tree: running branch       296  1.351      1.351
clock tree: balancing delays     649  0.434      3.813
clock tree: clk_fe                39  0.093      0.096
registers                       6861  0.459     13.197
logic                          41942  0.005      5.405
physical cells                135491  0.000      0.000
standard cells                187593  2.426     40.082
SRAMs (apart)                     14  0.051     22.777
============================  ======  =====  =========

Clock branches, idle (mW)

===============================  =========  =====  ================  =========  =====
branch                           root gate  tree   balancing delays  registers  total
===============================  =========  =====  ================  =========  =====
hub and trunk                        0.000  0.074             0.000      0.000  0.074
bank (u_cg_bank)                     0.001  0.001             0.000      0.002  0.004
lanes (u_cg_lanes)                   0.001  0.001             0.000      0.001  0.003
reenc (u_cg_reenc)                   0.001  0.000             0.000      0.000  0.002
store (u_cg_store)                   0.001  0.001             0.000      0.001  0.003
stream (u_cg_stream)                 0.001  0.000             0.000      0.000  0.002
running (clkroot_free, ungated)      0.000  1.351             0.434      0.414  2.198
clk_fe                               0.000  0.084             0.009      0.041  0.134
===============================  =========  =====  ================  =========  =====

Clock branches, full load (mW)

===============================  =========  ======  ================  =========  ======
branch                           root gate  tree    balancing delays  registers  total
===============================  =========  ======  ================  =========  ======
hub and trunk                        0.000   0.074             0.000      0.000   0.074
bank (u_cg_bank)                     0.006  11.060             2.256      7.950  21.273
lanes (u_cg_lanes)                   0.004   2.764             0.567      3.145   6.480
reenc (u_cg_reenc)                   0.003   0.637             0.109      0.463   1.213
store (u_cg_store)                   0.002   1.144             0.199      0.774   2.120
stream (u_cg_stream)                 0.003   0.523             0.247      0.365   1.138
running (clkroot_free, ungated)      0.000   1.351             0.434      0.451   2.235
clk_fe                               0.000   0.087             0.009      0.048   0.144
===============================  =========  ======  ================  =========  ======

Clock tree cells by branch and kind (mW)

===============================  ===========================  =====  =====  =========
branch                           kind                         cells  idle   full load
===============================  ===========================  =====  =====  =========
hub and trunk                    trunk buffers                    3  0.074      0.074
bank (u_cg_bank)                 root gates                       1  0.001      0.006
bank (u_cg_bank)                 enable gates                   175  0.000      0.784
bank (u_cg_bank)                 root buffers                     1  0.000      0.025
bank (u_cg_bank)                 fan and spoke buffers           35  0.000      0.989
bank (u_cg_bank)                 region and direct buffers       28  0.000      0.488
bank (u_cg_bank)                 tree builder buffers           461  0.001      6.918
bank (u_cg_bank)                 tree builder loads             129  0.000      0.271
bank (u_cg_bank)                 leaf buffers of small gates    117  0.000      0.797
bank (u_cg_bank)                 fanout split buffers            16  0.000      0.626
bank (u_cg_bank)                 balancing delays               284  0.000      2.256
bank (u_cg_bank)                 SRAM branch buffers              9  0.000      0.137
bank (u_cg_bank)                 ECO SRAM clock delays            9  0.000      0.024
lanes (u_cg_lanes)               root gates                       1  0.001      0.004
lanes (u_cg_lanes)               enable gates                    34  0.000      0.072
lanes (u_cg_lanes)               root buffers                     1  0.000      0.011
lanes (u_cg_lanes)               fan and spoke buffers           27  0.000      0.381
lanes (u_cg_lanes)               region and direct buffers       21  0.000      0.226
lanes (u_cg_lanes)               tree builder buffers           343  0.001      1.834
lanes (u_cg_lanes)               tree builder loads              93  0.000      0.065
lanes (u_cg_lanes)               leaf buffers of small gates     10  0.000      0.037
lanes (u_cg_lanes)               fanout split buffers            10  0.000      0.138
lanes (u_cg_lanes)               balancing delays               129  0.000      0.567
reenc (u_cg_reenc)               root gates                       1  0.001      0.003
reenc (u_cg_reenc)               enable gates                     2  0.000      0.003
reenc (u_cg_reenc)               root buffers                     1  0.000      0.014
reenc (u_cg_reenc)               fan and spoke buffers            8  0.000      0.090
reenc (u_cg_reenc)               region and direct buffers        6  0.000      0.045
reenc (u_cg_reenc)               tree builder buffers            63  0.000      0.414
reenc (u_cg_reenc)               tree builder loads              23  0.000      0.002
reenc (u_cg_reenc)               fanout split buffers             4  0.000      0.069
reenc (u_cg_reenc)               balancing delays                29  0.000      0.109
store (u_cg_store)               root gates                       1  0.001      0.002
store (u_cg_store)               enable gates                    36  0.000      0.033
store (u_cg_store)               root buffers                     1  0.000      0.006
store (u_cg_store)               fan and spoke buffers           38  0.000      0.291
store (u_cg_store)               region and direct buffers       27  0.000      0.137
store (u_cg_store)               tree builder buffers           253  0.000      0.640
store (u_cg_store)               tree builder loads              81  0.000      0.007
store (u_cg_store)               leaf buffers of small gates     10  0.000      0.014
store (u_cg_store)               fanout split buffers             6  0.000      0.010
store (u_cg_store)               balancing delays                85  0.000      0.199
store (u_cg_store)               SRAM branch buffers              1  0.000      0.004
store (u_cg_store)               ECO SRAM clock delays            3  0.000      0.002
stream (u_cg_stream)             root gates                       1  0.001      0.003
stream (u_cg_stream)             enable gates                    54  0.000      0.038
stream (u_cg_stream)             root buffers                     1  0.000      0.010
stream (u_cg_stream)             fan and spoke buffers           20  0.000      0.252
stream (u_cg_stream)             region and direct buffers       12  0.000      0.120
stream (u_cg_stream)             tree builder buffers            83  0.000      0.095
stream (u_cg_stream)             tree builder loads              21  0.000      0.001
stream (u_cg_stream)             leaf buffers of small gates     34  0.000      0.008
stream (u_cg_stream)             balancing delays                68  0.000      0.247
running (clkroot_free, ungated)  enable gates                    37  0.050      0.050
running (clkroot_free, ungated)  root buffers                     1  0.031      0.031
running (clkroot_free, ungated)  fan and spoke buffers           12  0.323      0.323
running (clkroot_free, ungated)  region and direct buffers        9  0.155      0.155
running (clkroot_free, ungated)  tree builder buffers           179  0.782      0.782
running (clkroot_free, ungated)  tree builder loads              46  0.005      0.005
running (clkroot_free, ungated)  leaf buffers of small gates     10  0.000      0.000
running (clkroot_free, ungated)  balancing delays                54  0.434      0.434
running (clkroot_free, ungated)  ECO SRAM clock delays            2  0.005      0.005
clk_fe                           enable gates                     2  0.001      0.001
clk_fe                           region and direct buffers        1  0.004      0.004
clk_fe                           tree builder buffers            24  0.062      0.064
clk_fe                           tree builder loads               8  0.001      0.001
clk_fe                           balancing delays                 3  0.009      0.009
clk_fe                           wire repair buffers              1  0.017      0.017
===============================  ===========================  =====  =====  =========

Registers by unit (mW)

============  =====  =====  =========
unit          cells  idle   full load
============  =====  =====  =========
u_cell_fifo     350  0.295      0.335
u_cell_perm      64  0.004      0.008
u_cell_store   1017  0.001      0.774
u_frame_ctrl    252  0.040      0.045
u_level        4955  0.027     11.851
u_rst_core        2  0.008      0.008
u_rst_fe          2  0.002      0.002
top level       219  0.082      0.174
============  =====  =====  =========

Registers by unit and branch (mW)

============  =======  =====  =====  =========
unit          branch   cells  idle   full load
============  =======  =====  =====  =========
u_cell_fifo   running    261  0.256      0.289
u_cell_fifo   clk_fe      89  0.039      0.046
u_cell_perm   running     64  0.004      0.008
u_cell_store  store     1017  0.001      0.774
u_frame_ctrl  running    252  0.040      0.045
u_level       bank      2442  0.002      7.941
u_level       lanes     1786  0.001      3.145
u_level       reenc      293  0.000      0.460
u_level       stream     426  0.000      0.282
u_level       running      8  0.023      0.024
u_rst_core    running      2  0.008      0.008
u_rst_fe      clk_fe       2  0.002      0.002
top level     bank         3  0.000      0.009
top level     reenc        2  0.000      0.003
top level     stream      70  0.000      0.083
top level     running    144  0.082      0.078
============  =======  =====  =====  =========

Logic and physical cells by kind (mW)

=====================  ======  =====  =========
kind                   cells   idle   full load
=====================  ======  =====  =========
buffers and inverters    8641  0.001      2.301
delay cells              1143  0.001      0.142
gates                   23875  0.003      2.962
tie cells                8283  0.001      0.001
antenna diodes            631  0.000      0.000
fill cells             134860  0.000      0.000
=====================  ======  =====  =========

SRAMs by unit, apart from the standard cells (mW)

============  ==================  =====  =====  =========
unit          branch              cells  idle   full load
============  ==================  =====  =====  =========
u_cell_fifo   clk_fe and running      1  0.040      0.074
u_cell_store  store                   5  0.008      0.061
u_level       bank                    8  0.003     22.642
============  ==================  =====  =====  =========

Against report_power's groups (mW)

=========  ==========  =============  ======  ==============  ==========  ============  ======
window     sequential  combinational  clock   standard cells  classified  difference %  macros
=========  ==========  =============  ======  ==============  ==========  ============  ======
idle            0.459          0.005   1.962           2.425       2.426       +0.0001   0.051
full load      13.197          5.405  21.479          40.082      40.082       +0.0004  22.777
=========  ==========  =============  ======  ==============  ==========  ============  ======
