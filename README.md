# Itaugua-TDEC

Itaugua-TDEC is the 8-VSB equalizer and ATSC-M/H turbo decoder block of a
handheld mobile-TV demodulator. It takes one 10-bit sample per symbol from the
front end, equalizes it with a decision-feedback equalizer (24 feedforward and
48 feedback taps), and decodes the serially concatenated code with an inner
and an outer sliding-window log-MAP decoder over five iterations. Decoded
bytes and a status packet per block leave on the east edge a fixed 15,193
cycles after each block's last symbol. The block is one flat level, `tdec`,
in sky130hd at 86.10 MHz with seven 1024x8 SRAMs and full scan. It comes in
two revisions: the base revision, which carries spare cells with a contact
on every pin that a later change can connect, and the ECO revision
`tdec_eco`, which scales the inner decoder's extrinsic values by 3/4 and is
made from those spares in metal alone, on base wafers held after the mcon
contacts.

![Routed layout of tdec](runs/layout.png)

## Targets and results

Release 1.3.1 is commit 4a665f3 (tag `release-1.3.1`). It is release 1.3
(commit f2f2f77, tag `release-1.3`) with the route stage's clock balance
judged on the parasitics that the clock report and sign-off read, which
brings the register clock spread at ss_100C_1v60 within its target. Like
release 1.3, the base revision carries a contact on each of the open spare
outputs, and the ECO revision keeps every contact of the base: no cell and
no contact is added or moved, and only met1 to met4 and via to via3
differ, seven masks. The function, latency, constraints, outline, macros,
pins and spare cells are those of release 1.2 (commit 51876a9). The
figures below are from the release run of 1.3.1: `make signoff` once, from
a fresh clone with an empty build folder, which rebuilt both revisions to
GDS, ran the whole sign-off of each and the project's own checks (record
Release run 1.3.1 in `runs/`). "Sign-off" is
the base revision's whole `signoff run signoff/tdec.toml`, and "ECO
sign-off" the ECO revision's.

| Target | Limit | Base | ECO | Run |
|---|---|---|---|---|
| Power on the workload (estimate, typical-only SRAM model), release 1.3.1 | <= 128 mW | 122.7 mW | 122.6 mW | sign-off |
| Power on the workload, release 1.3 | | 122.9 mW | 122.8 mW | sign-off of release 1.3 |
| Power on the workload, release 1.2 | | 122.1 mW | 122.1 mW | sign-off of release 1.2 |
| Setup slack, `clk` 11.61 ns (func), ss_100C_1v60 | >= 0 ns | +0.312 ns | +0.312 ns | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.039 ns (ff_n40C_1v95) | +0.039 ns (ff_n40C_1v95) | sign-off |
| Setup slack, `scan_clk` 40 ns (shift), ss_100C_1v60 | >= 0 ns | +17.53 ns | +17.53 ns | sign-off |
| Block latency, last sample to first byte | <= 18,432 cycles, equal for every block | 15,193, spread 0 | 15,193, spread 0 | sign-off, testbench |
| Block interval, samples 8 cycles apart | <= 8,192 cycles | 8,192 | 8,192 | sign-off, testbench `workload` |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.39% (7.05 mV) | 0.39% (7.05 mV) | sign-off |
| Cells: estimate about 38,000; size check at most 1.5 times the planned 76,000 | <= 114,000 | 63,456 | 63,940 | sign-off |
| Spare cells: 81 grid groups of 16 and a cluster of 177 at the extrinsic registers, in their places of release 1.2 | | 1,473 cells, 10,791 um2 | 98 taken (82 for the scaler, 16 output buffers) | place and ECO stages |
| Contacts on spare outputs (`L1M1_PR_C`, inner met1 tracks, each inside its pin) | every open spare output | 1,295 | 98 of them on the scaler's nets | global route and route stages, `make pad-check-demo` |
| Die, outline limit of the specification, held from release 1.0 with its macros and pins | <= 3,333,000 um2 | 2,307.36 x 1,444.32 um, 3,332,566 um2 | same | sign-off, `make check-floorplan` |
| Region density at placement, scan cells in place (review finding R7) | <= 60% each region | 59.5% west of the north row, 57.4% band, 52.9% south-west, 45.2% east of the rows | the base's placement (no cell added or moved) | `make check-floorplan` (record Reset and density checks) |
| Four-state reset check from reset through the first block's data and status packet, RTL and routed netlist (review finding P3) | no unknown output | pass: 64 data and 8 status bytes, 0 unknown | pass, same | `make xcheck`, `make eco-xcheck` (record Reset and density checks) |
| Register clock spread (project's clock report) | <= 0.3 ns | 0.272 ns at ss, 0.183 tt, 0.149 ff (release 1.3: 0.306 at ss, missed) | 0.273 ns at ss, 0.183 tt, 0.149 ff | `make clock-report` |
| SRAM clock pins against mean register arrival | within 0.2 ns | 0.136 ns at ss, 0.088 tt, 0.065 ff | 0.136 ns at ss, 0.088 tt, 0.065 ff | `make clock-report` |
| DRC, LVS, antennas, router check | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Line and branch coverage | >= 90% | 99.2%, 97.7% | 98.9%, 97.3% | sign-off |
| Mutants caught (all modules / control) | 85% / 70% | 93% / 85% | 97% / 85% | sign-off |
| Recursions equal to the frozen RTL (RTL and routed netlist) | proved | RECURSION EQUIVALENT | RECURSION EQUIVALENT | `make views`, `make eco` |
| ECO: cells added / moved (goals; the requirements allow 150 / 400) | 0 / 0 | | 0 / 0; 127 nets routed again (225 rerouted in sign-off's count, with the 98 merged pad nets) | ECO stage, ECO sign-off |
| ECO: contacts added / moved against the base | 0 / 0 | 288,695 | 0 / 0, all 288,695 in the base's places | ECO stage, ECO sign-off (frozen li1 and mcon) |
| ECO: clock tree, macros, pins, outline, base layers, li1, mcon, met5, via4 | unchanged | | unchanged | ECO sign-off (frozen) |
| ECO: masks of the respin | met1 to met4, via to via3 | | met1, via, met2, via2, met3, via3, met4 (seven); release 1.2 also needed mcon (eight) | `make eco-mask-layers` |
| ECO: extrinsic register to page write, setup at ss | >= 0 ns | +8.906 ns | +3.046 ns (release 1.3: +3.054 ns, release 1.2: +1.998 ns) | ECO stage |

Paths that touch the SRAMs are timed on their typical-only Liberty with a
10% derate, so those slacks, the power and the IR drop are estimates.

## Status

Both revisions of release 1.3.1 are signed off: the whole sign-off of each
gives SIGNOFF PASS on the release layouts (routed DEF sha256
`eb04eefd...` and `154ae5fb...`), with the power goal of at most 128 mW
and no pending row. The ECO revision's frozen check passes with li1 and
mcon frozen, so base wafers can be held after the contacts, and the
metal-only change adds or moves no cell and no contact.

The project's own checks pass on both revisions: the scan shift through
all 16 chains, the four-state reset check from reset through the first
block's data and status packet, the floorplan check with each region's
density at placement (at most 59.5% against 60%), the clock report
(register spread 0.272 ns at ss_100C_1v60 against the target of 0.3 ns),
the symbol order check, the recursion equivalence, the hand-off set
check, the failing cases of the four-state, floorplan, pad and ECO contact
checks on bad inputs, the ECO equivalence and the list of changed GDS
layers. The release run passed the 16 steps that `make signoff` had then;
with the four-state and floorplan checks' failing cases it has 18, which
passed from a fresh clone of commit 2ae3207 on the same layouts (record
Reset and density checks). Release 1.3 (commit f2f2f77) missed the clock
report's spread at ss_100C_1v60 (0.306 ns); release 1.3.1 differs from it
only in the clock tree of the base and the wiring around it, which the
route stage now balances on the parasitics that the clock report reads.

The release notes in `doc/release.rst` list what is signed off, what is
estimated and what stays open.

The RTL was frozen at commit f76b0fa and changed after the freeze for the
review cases R9 to R12 (commit 37b6ce6) and for the clock gating of release
1.1. The ECO revision's RTL is the patch in `eco/`. The recursions are
unchanged since the freeze and proved equal to it. The block is one flat
level, so timing across a hierarchy of partitions does not arise.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the flow through global placement with its checks, the four-state
reset check on the RTL and that flow's netlist with its failing case
(`make ci-xcheck`, `make xcheck-demo`), the equivalence
check of that netlist against the RTL, the early sign-off checks on the
placed design, the floorplan check with each region's density at
placement and its failing case (`make check-floorplan-demo`), the unit
testbenches and the symbol order check. `make` rebuilds every result from the committed files, to GDS,
for both revisions, with each revision's hand-off set (`make views` and
`make eco`, described in `doc/integration.rst`), and the list of GDS
layers in which the ECO revision differs (`make eco-mask-layers`); `make
signoff` runs the whole sign-off of both and the project's own checks on
them, among them the four-state reset check, the floorplan check, the
spare pads' check and the ECO stage's contact checks on bad inputs (`make
xcheck-demo`, `make check-floorplan-demo`, `make pad-check-demo`, `make
eco-contacts-demo`). `make
power-check` runs the sign-off's power check alone on the routed layout and
splits the power by unit and register group, and `make check-floorplan
OUTLINE_REFERENCE=DEF` compares the die, macros and pins with an earlier
release's routed DEF.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, Verilator, OpenROAD (pictures, the
hand-off SPEF and the clock balance's SPEF), Yosys (the recursion proofs), KLayout (GDS merge, the
hand-off check and the ECO's list of changed GDS layers), Python 3, patch, and the sky130A PDK with sky130_fd_sc_hd and the
sky130_sram_macros. Only the `signoff` command's SIGNOFF PASS signs the
block off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's RTL change, a patch of `rtl/` |
| `model/` | bit-exact reference model, transmitter and channel, vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbench vectors (`cases/`, `cases_eco/`), unit testbenches, reset, scan and symbol order checks, frozen recursions and their proof, ECO fault sites |
| `flow/` | constraints by mode, layout scripts and settings, floorplan and hand-off checks |
| `tools/` | tool commands, synthesis script, hooks, tool versions |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
