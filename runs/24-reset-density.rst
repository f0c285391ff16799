Reset and density checks
========================

Two project checks did not check what the design review names them for.
The four-state reset check (review finding P3) ran 600 cycles after reset,
in which no block completes, so every output that it checked came from the
byte packer's reset flops. The floorplan check (review finding R7)
compared only the whole core's utilization with 0.60 and read no region's
density. Both now check the review's case. This record gives their runs on
the layouts of release 1.3.1, rebuilt by ``make`` at commit f086899 in the
working build folder with 8 threads: routed DEF sha256 ``eb04eefd...``
(base) and ``154ae5fb...`` (ECO), routed netlists ``3ad33411...`` and
``2acf7e1a...``, each equal to the release run's. The checks of commit
2ae3207 were run on them. No layout changed.

Four-state reset check
----------------------

In the four-state simulation every register starts unknown. The
testbench holds reset for four edges, sends a training block at rate 1/4 and then samples with no
``in_sync`` until 27,000 cycles after the release. From two edges after
the release it fails on any unknown ``out_valid``, ``out_start``,
``out_status`` or ``out_data``, in every cycle, and at the end it fails
unless a whole data packet (64 bytes) and status packet (8 bytes) reached
the pins. The first block's status packet ends about 24,500 cycles after
the release.

``make xcheck`` (base) and ``make eco-xcheck`` (ECO), each on the
revision's RTL and routed netlist::

  base rtl:     27005 edges after release, 3364 samples, 27006 checks, 0 unknown or wrong outputs,
                1 data packets (64 bytes), 1 status packets (8 bytes)   XCHECK PASS
  base netlist: same figures                                             XCHECK PASS
  ECO rtl:      same figures                                             XCHECK PASS
  ECO netlist:  same figures                                             XCHECK PASS

Each netlist run took about 5 s of wall time.

Bad input. ``make xcheck-demo`` applies ``tests/xcheck/startup_write_removed.patch``
to a copy of the RTL, so that the equalizer's first sequence after reset no
longer writes the initial coefficients into its gated storage, which is
the case of P3, and requires the RTL run to fail with an unknown
``out_data``::

  rtl: xcheck: 27005 edges after release, 3364 samples, 27006 checks, 66 unknown or wrong outputs,
       1 data packets (64 bytes), 1 status packets (8 bytes)
  ERROR: tests/xcheck/tdec_xcheck_tb.sv:72: edge 23412: unknown out_data xxxxxxxx with out_valid 1
  rtl: XCHECK FAIL
  xcheck-demo: the check fails on the bad RTL, as required

The 66 unknown bytes are the 64 data bytes and the two energy bytes of
the status packet. The testbench of commit f086899, with its 600 cycles,
was run on the same bad RTL for this record and passed it (``xcheck: 605
edges after release, 75 samples, 606 checks, 0 unknown or wrong outputs``,
``XCHECK PASS``). The present testbench with ``+cycles=600`` fails it,
because no packet came out.

Region densities at placement
-----------------------------

``make check-floorplan`` reads the placement stage's report of each
region's cell area over row area, with taps, scan flops and spare cells in
place, and fails a region above 0.60, a missing report or region, or a
line that it cannot parse. Base revision::

  pass  density band                   0.574 (582,359 of 1,014,904 um2 of rows), limit 0.6
  pass  density south_west             0.529 (171,135 of 323,282 um2 of rows), limit 0.6
  pass  density north_channel          0.060 (3,774 of 62,556 um2 of rows), limit 0.6
  pass  density south_channel          0.100 (4,515 of 45,072 um2 of rows), limit 0.6
  pass  density west_of_north          0.595 (38,142 of 64,157 um2 of rows), limit 0.6
  pass  density east_of_rows           0.452 (85,906 of 190,229 um2 of rows), limit 0.6
  pass  density gap0 to gap4           0.017 to 0.019
  pass  regions reported               11 regions, missing []
  0 failed

The ECO revision has no placement of its own: its ECO stage adds, moves and
resizes no cell (whole sign-off's frozen check, record Release run
1.3.1), so its cells stand where the base's stand and the base's figures
are its figures. The check was not run on a placement of the ECO
revision, because none exists.

The margin west of the north row is thin: 0.595 against 0.60. The
specification gave 55.9% there and 55.6% in the band, figures of an
earlier layout; it now gives these.

Bad input. ``make check-floorplan-demo`` copies the report with the band
at 0.740, the failing case of R7, and requires exit 1 with that one
failure::

  FAIL  density band                   0.740 (751,029 of 1,014,904 um2 of rows), limit 0.6
  1 failed
  check-floorplan-demo: the check fails on the band at 74%, as required

Where the checks run
--------------------

``make signoff`` runs ``xcheck``, ``xcheck-demo``, ``check-floorplan``,
``check-floorplan-demo`` and ``eco-xcheck`` among its 18 steps. It was run
once from a fresh clone of commit 2ae3207 with an empty build folder,
00:08 to 01:18 UTC on 2026-12-22: 18 passed, 0 failed. Both whole
sign-offs gave SIGNOFF PASS (base 29 passed, ECO 30 passed; lock not
applicable in the clone, and ``--only lock`` passed for both revisions in
the project folder). The check outputs above recur there, and the routed
DEFs are again ``eb04eefd...`` and ``154ae5fb...``.

``make ci`` runs ``ci-xcheck`` (the four-state check on the RTL and on the
scan-stitched netlist of CI's own flow), ``xcheck-demo``,
``check-floorplan`` and ``check-floorplan-demo``. ``.ci/run`` with an empty
HOME on a clean clone of commit 365e443 passed all 10 steps in 442 s.

Weaknesses
----------

* The four-state check follows one training block at rate 1/4 to its
  packets. A reset in the middle of a block is covered by the testbench's
  run ``reset`` in two-state simulation, not by this check.
* The check reads unknown values at the pins only. It does not compare the
  bytes with the model; the testbench does that.
* The region west of the north row is at 0.595 against 0.60.
