Timing correlation between the route stage, the views and sign-off
===================================================================

On the layout of commit 0249507 (routed DEF sha256 ``26a0a77f...``) the
worst setup slack at ss_100C_1v60 in mode ``func`` was +0.034 ns in the
route stage's report, -0.032 ns in the hand-off views' own timing session
(``view_ss_100C_1v60.log``, both revisions) and +0.170 ns by sign-off. An
integrator who timed the block from the delivered SPEF would have seen a
failing path. The views now carry sign-off's parasitics, the routed stages
repair on the kit's slow-corner rules, and all three reports are
non-negative in both modes, at every corner and in both revisions.

Runs
----

* Before: ``make views`` at commit 9e82adf (the layout of commit 0249507,
  rebuilt byte for byte), and ``signoff run signoff/tdec.toml --only
  slack`` on it.
* Comparison: the worst sign-off path and the views' worst path were timed
  in one timing session of the router (``flow/path_compare.py`` puts the
  reports side by side), once with each of the three SPEF files and the
  committed constraints: the route stage's, the views' and the one that
  sign-off extracted. Further extractions of the same layout isolated the
  rules, the cut resistances and the extractor's version.
* After: ``make views``, ``make eco`` and ``signoff run signoff/tdec.toml
  --only slack,electrical,clocks`` on the working tree that became the
  flow change below (routed DEF sha256 ``b3ebaa25...``, ECO ``02a55146...``).

Cause
-----

The three sessions load the same database, Liberty and constraints, so the
derates (5% on cells and nets, 10% on the SRAMs) and the uncertainty are
the same. Timed with sign-off's SPEF, the views' session gives +0.169 ns,
sign-off's own figure within 1 ps. The difference is in the parasitics.

Worst sign-off path, ``u_outer_siso.warmup_row[24]`` to
``u_outer_siso.warmup_branch[8]`` (a chain of eight full adders):

===========================  ==============  ==============  ==============
Term                         Route stage     Views           Sign-off
===========================  ==============  ==============  ==============
extractor                    router's own    router's own    OpenRCX
rules                        platform's      kit, max        kit, max
cut resistance               none            kit's           kit's
launch clock latency         3.931 ns        3.953 ns        4.123 ns
capture clock latency        3.542 ns        3.559 ns        3.706 ns
data path                    10.685 ns       10.731 ns       10.536 ns
wire load on the data path   118.6 fF        121.4 fF        110.8 fF
common-path credit           0.269 ns        0.268 ns        0.285 ns
setup time                   0.421 ns        0.420 ns        0.423 ns
slack                        +0.035 ns       -0.017 ns       +0.169 ns
===========================  ==============  ==============  ==============

The clock terms cost sign-off 0.023 ns against the views and give back
0.017 ns in common-path credit. The data path is 0.195 ns shorter in
sign-off, stage by stage, from 10% less wire load. Over the whole block
the SPEF files compare as follows:

==============================  ================  ================
Figure (all nets)               Router's own      OpenRCX
==============================  ================  ================
ground capacitance              461.5 pF          377.5 pF
coupling capacitance            233.6 pF          261.8 pF
net capacitance, median ratio   1.23              1
wire and via resistance         8.02 Mohm         8.29 Mohm
==============================  ================  ================

With the kit's cut resistances added, the route stage's slack moved by
0.0001 ns, so via resistance makes no difference. The platform's rules
against the kit's maximum rules moved the views' worst path by 0.05 ns.
The term that makes the difference is the ground capacitance of the
router's own extractor, 22% above OpenRCX on the same rules file. An older
version of that extractor (``set_extraction_version e6c046fa``) gave 13%
more net capacitance than OpenRCX on the median, the present one 23%, so
its reading of the rules is its own and moves between versions. The rules
are the kit's OpenRCX rules, written for the extractor that sign-off runs,
so the views' extraction was wrong for a view that must agree with
sign-off.

Fix
---

* The views' SPEF files are extracted by OpenROAD's OpenRCX from the routed
  DEF, with each corner's kit rules and the kit's cut resistances
  (``flow/view_spef.tcl``). The views' timing session and the Liberty
  model read them. The SPEF now equals sign-off's in every net's total
  capacitance and resistance.
* The routed stages (route and ECO) extract and repair with the kit's
  maximum rules and cut resistances in place of the platform's rules
  (``flow/settings.tcl``, ``routed_rc_rules``). Their extractor reads
  heavier than sign-off's, and that is kept as margin: the route stage's
  repair now aims at a figure about 0.17 to 0.24 ns below sign-off's.
* The shift mode is reported at the route stage
  (``reports/route.shift.corners.rpt``) and in the views
  (``reports/view_shift_CORNER.rpt``); ``make views`` prints all of them.

Neither the recursions nor the placement of the ACS logic had to change,
so the RTL is as frozen.

After
-----

=================================  =========  =========  =========
Worst slack (ns), func             ss setup   ff hold    tt hold
=================================  =========  =========  =========
route stage, before                +0.034     +0.104     +0.219
views, before                      -0.032     +0.049     +0.103
sign-off, before                   +0.170     +0.104     +0.213
route stage, after                 +0.019     +0.117     +0.232
views, after                       +0.186     +0.052     +0.110
sign-off, after                    +0.187     +0.115     +0.223
=================================  =========  =========  =========

In the shift mode the worst figures after the change are setup +17.126 ns
and hold +0.115 ns (views) and +17.185 and +0.117 ns (route stage). The
ECO revision's route stage and views give the same figures to the last
digit, because its scalers lie off these paths. Sign-off's worst path is
now ``u_equalizer.u_feedforward.ring[1][0][1]`` to
``ring_triple[0][14]`` at +0.186 ns, equal in the views. The route stage's
worst, ``u_equalizer.u_feedback.product[2][1]`` to ``group_sum[20]`` at
+0.019 ns, is +0.263 ns in the views and in sign-off.

The views' hold figure at ff_n40C_1v95 stays below sign-off's because the
views are timed without the ports' driving cell, so that the model does not
count it into every arc. Their worst hold path starts at ``scan_in[10]``.

Not done
--------

The whole sign-off of both revisions on this layout is the release run
(Release run 1.0). The route stage's setup margin rests on its extractor
staying heavier than sign-off's; a later version of the router that reads
the rules like OpenRCX would leave the route stage with no margin over
sign-off.
