Placement
=========

Run: ``make place`` at commit 15f82a9. The stage starts from the first
global placement with the scan chains stitched, places again with timing
and repairs, and writes its reports to ``reports/place.*.rpt``. Timing is at
ss_100C_1v60 with parasitics estimated from the placement. The same commit
gives the same placed DEF in every build folder.

.. image:: placement.png
   :width: 900

The picture shows the placed cells by unit: equalizer green, inner SISO
yellow, outer SISO cyan, interleaver magenta, scheduler red, byte packer
dark green and ingress dark magenta. The inner SISO was placed east of the
band and the outer SISO west of it, the reverse of the arrangement in the
architecture. The page paths below still meet their targets with room.

Timing and congestion
---------------------

The first column is the stitched netlist after the first global placement,
before any repair. Congestion there comes from the first global placement
(``reports/global_place.overflow.rpt``), with the same layer adjustments.

==================================  ================  ==============
Figure                              Before placement  After placement
==================================  ================  ==============
setup WNS, ss (ns)                  -5.761            0.236
setup TNS, ss (ns)                  -1930.170         0.000
hold WNS, ff (ns)                   -0.002            0.045
design area with macros (um2)       2,246,848         2,267,373
congested areas of global routing   1,119             43
tracks over capacity                1,116             40
==================================  ================  ==============

::

  congested areas            43 (41 horizontal, 2 vertical)
  tracks over capacity       40
  layer adjustments          met1 0.45 met2 0.35 met3 0.2 met4 0.15

The remaining overflow is local and was cleared by detailed routing, which
ended with no violations (Route).

Region densities (R7)
---------------------

The density of each region counts every placed cell inside it, scan flops
and taps included, against the row area. The limit at placement is 60%.

===============  ===========  ===========  =========  =============
Region           Rows (um2)   Cells (um2)  Placement  After the tree
===============  ===========  ===========  =========  =============
band             1,013,882    563,740      55.6%      57.2%
south-west       322,826      169,536      52.5%      55.2%
west of north    63,728       35,628       55.9%      57.8%
east of rows     188,329      102,488      54.4%      55.7%
north channel    56,251       1,244        2.2%       2.2%
south channel    45,032       4,192        9.3%       9.7%
macro gaps       17,662 each  275 to 412   under 3%   under 3%
===============  ===========  ===========  =========  =============

Every region is under the limit at placement. The tree and its repair add
about two points in the band.

Inner recursion at placement (R1)
---------------------------------

The named path ``inner_acs`` runs between the state metric registers of the
inner recursion (``alpha``, ``beta``, ``warm_metric``)::

  path                                     slack  startpoint -> endpoint
  inner_acs                                0.306  u_inner_siso.alpha[36]$_DFF_P_/Q -> u_inner_siso.alpha[92]$_DFF_P_/D

=========================================  ==========
Run                                        Slack (ns)
=========================================  ==========
stitched, before placement                 -0.913
placement, estimated parasitics            0.306
route, the flow's own extraction           0.152
sign-off, ``alpha[48]`` to ``alpha[74]``   0.2779
=========================================  ==========

The plain maximum of four in the inner recursion closes at the slow corner
in every stage from placement on. The sign-off figure is from the whole
sign-off run (Whole sign-off of the frozen RTL).

Page write path (R8)
--------------------

The ECO site is the inner SISO's extrinsic register, and its path to the
page write registers needs at least 3.5 ns of setup slack at the slow
corner::

  inner_extrinsic_to_page_register         7.920  u_inner_siso.u_llr.ext2[7]$_DFF_P_/Q -> u_interleaver.page_write_x2[15]$_DFF_P_/D
  page_register_to_u_ext0                  8.618  u_interleaver.page_write_address[0]$_DFF_P_/Q -> u_ext0.u_macro/addr0[0]
  page_register_to_u_ext2                  9.269  u_interleaver.page_write_select_n[1]$_DFF_PN1_/Q -> u_ext2.u_macro/csb0

The path from the extrinsic register has 7.920 ns at placement and 7.968 ns
after routing, so the target of 3.5 ns holds. From the page write registers
to the four page SRAMs the slack is 8.37 to 9.27 ns at placement.

Unchecked
---------

The densities are the flow's own report and were not compared with any
other tool. The row density right around the extrinsic register, where the
ECO's cells will go, was not measured. Congestion is the global router's estimate with the layer
adjustments above.
