Power breakdown of release 1.0
==============================

This record splits the power of release 1.0 by kind of cell, by unit and by
register group, so that every later power figure compares with it. The
source is the release run of commit 7fc01d9 (Release run 1.0): sign-off's
power check on the routed layout (DEF sha256 ``b3ebaa25...``), with the
activity of the testbench's ``workload`` run, corner tt_025C_1v80, 151.2 mW.

The tables are made by ``flow/power_breakdown.py`` from sign-off's instance
table (``power/instances.tsv`` of the run's output folder) and the routed DEF.
Every cell of the clock network, from the clock port through the buffers and
clock gates to the register and SRAM clock pins, is shared out evenly over
the clock pins below it, so each unit and register group carries its own
part of the tree. ``make power-check`` runs sign-off's power check alone and
writes the same tables. The command was::

  python3 flow/power_breakdown.py --power <release run>/signoff/tdec/power/instances.tsv \
    --def <release run>/flow/final/tdec.def --groups 20

By kind of cell
---------------

========================  ======
Kind                      mW
========================  ======
registers                 51.10
clock tree                22.52
combinational             17.73
other buffers             2.08
fill, taps and diodes     -0.00
SRAM (Liberty)            22.73
SRAM (limits' allowance)  35.00
total                     151.16
========================  ======

"Registers" is the flops' own power, "clock tree" the clock buffers,
inverters and clock gates. The SRAM allowance is the 5 mW per macro that the
limits add to each macro's typical Liberty.

By unit
-------

=============  =========  ========  =============  ========
Unit           Registers  Cells mW  Clock tree mW  Total mW
=============  =========  ========  =============  ========
u_inner_siso   7122       37.82     12.22          50.04
u_equalizer    2990       13.64     3.68           17.32
u_outer_siso   4774       9.49      3.50           12.99
u_byte_packer  1068       3.70      1.90           5.60
top level      0          4.10      0.00           4.10
u_ext0         8          3.28      0.05           3.33
u_ext2         8          3.28      0.05           3.33
u_ext3         8          3.28      0.04           3.33
u_ext1         8          3.29      0.04           3.32
u_sym1         6          3.27      0.04           3.31
u_sym0         6          3.27      0.03           3.30
u_sym2         6          3.27      0.03           3.29
u_scheduler    203        0.78      0.40           1.18
u_interleaver  146        0.72      0.31           1.04
u_ingress      110        0.44      0.23           0.67
u_reset_sync   2          0.01      0.00           0.01
=============  =========  ========  =============  ========

By register group
-----------------

The twenty groups with the most power, each with its share of the clock
tree:

====================================  =========  ============  =============  ========
Register group                        Registers  Registers mW  Clock tree mW  Total mW
====================================  =========  ============  =============  ========
u_inner_siso.alpha_entry[][]          3072       10.60         5.25           15.84
u_inner_siso.history[]                1408       5.86          2.18           8.04
u_byte_packer.store[][]               1024       3.51          1.82           5.33
u_equalizer.u_feedback.ring[][][]     768        2.91          0.89           3.80
u_inner_siso.u_llr.level1[]           448        2.08          0.82           2.90
u_inner_siso.u_llr.total[]            416        2.05          0.77           2.82
u_equalizer.u_feedforward.ring[][][]  384        1.59          0.48           2.07
u_inner_siso.u_llr.level2[]           224        1.05          0.42           1.48
u_outer_siso.u_llr.pair_reg[]         168        0.76          0.33           1.09
u_inner_siso.warm_branch[]            144        0.77          0.24           1.01
u_inner_siso.backward_branch[]        144        0.73          0.27           1.00
u_inner_siso.forward_branch[]         144        0.74          0.25           1.00
u_inner_siso.alpha_delayed[]          96         0.76          0.17           0.93
u_equalizer.u_feedback.product[][]    114        0.58          0.21           0.78
u_outer_siso.sum[]                    112        0.55          0.23           0.78
u_inner_siso.u_llr.level3[]           112        0.53          0.21           0.74
u_inner_siso.beta[]                   96         0.55          0.19           0.74
u_inner_siso.alpha[]                  96         0.57          0.17           0.73
u_inner_siso.warm_metric[]            96         0.53          0.18           0.72
u_inner_siso.alpha_stored[]           96         0.45          0.17           0.61
====================================  =========  ============  =============  ========

A flop of the library that is clocked in every cycle and whose data does
not change draws about 3.4 uW (sdfxtp_1), nearly all of it internal power
at its clock pin. Its share of the tree adds 1.5 to 1.9 uW. The outer SISO's
gated window rows draw 0.13 uW a flop with their gates, so a register group
that loads in few cycles saves nearly all of its power behind a gate.

The SRAMs
---------

Each SRAM draws 3.28 mW on its typical Liberty, almost all of it at its two
clock pins: 9.39 pJ for each edge, the same with the port selected or not,
or 1.62 mW a port at 86.10 MHz. On the workload the ports are deselected for
most cycles (duty of the select registers' deselected value, from the
activity that sign-off computed):

=======================  ======  ==========
Select                   Macros  Deselected
=======================  ======  ==========
sym_write_select_n[0,1]  1 each  96.4%
sym_write_select_n[2]    1       98.2%
sym_read_select_n[0,1]   1 each  82.1%
sym_read_select_n[2]     1       91.1%
page_write_select_n[0]   2       51.7%
page_write_select_n[1]   2       67.8%
page_read_select_n[0]    2       51.7%
page_read_select_n[1]    2       67.8%
=======================  ======  ==========

Stopping each port's clock while it is deselected would remove up to
16.6 mW of the 22.7 mW, less the gates' own power. The limits' 35 mW
allowance does not change with the logic.

What was not done
-----------------

Power at other corners and glitch power were not computed: sign-off's
activity comes from a run without cell delays. The split of the clock tree
over its pins is even and does not weight a pin by its wire.

