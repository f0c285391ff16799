# Itaugua-TDEC

Itaugua-TDEC is the 8-VSB equalizer and ATSC-M/H turbo decoder block of a
handheld mobile-TV demodulator. It takes one 10-bit sample per symbol from the
front end, equalizes it with a decision-feedback equalizer (24 feedforward and
48 feedback taps), and decodes the serially concatenated code with an inner
and an outer sliding-window log-MAP decoder over five iterations. Decoded
bytes and a status packet per block leave on the east edge a fixed 15,193
cycles after each block's last symbol. The block is one flat level, `tdec`,
in sky130hd at 86.10 MHz with seven 1024x8 SRAMs and full scan. It comes in
two revisions: the base revision, and the ECO revision `tdec_eco`, which
scales the inner decoder's extrinsic values by 3/4 and is made on the base
revision's routed layout.

![Routed layout of tdec](runs/layout.png)

## Targets and results

Release 1.1.1 is commit 3b43880 (tag `release-1.1.1`). It is release 1.1
(commit 205086b, tag `release-1.1`) with the ECO revision's slew and
capacitance repaired and the clock tree balanced on the routed layout, and
it replaces 1.1 for integration. Release 1.1 put the decoders' storage
behind clock gates to lower the power, with the function, latency, outline,
macros and pins of release 1.0 (commit 7fc01d9). The figures below are
from the release run of 1.1.1: `make signoff` once, from a fresh clone with
an empty build folder, which rebuilt both revisions to GDS, ran the whole
sign-off of each and the project's own checks (record Release run 1.1.1 in
`runs/`). "Sign-off" is the base revision's whole `signoff run
signoff/tdec.toml`, and "ECO sign-off" the ECO revision's.

| Target | Limit | Base | ECO | Run |
|---|---|---|---|---|
| Power on the workload (estimate, typical-only SRAM model), release 1.1.1 | <= 128 mW | 119.5 mW | 119.4 mW | sign-off |
| Power on the workload, release 1.1 | | 118.6 mW | 118.5 mW | sign-off of release 1.1 |
| Power on the workload, release 1.0 | | 151.2 mW | 151.0 mW | sign-off of release 1.0 |
| Setup slack, `clk` 11.61 ns (func), ss_100C_1v60 | >= 0 ns | +0.229 ns | +0.232 ns | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.061 ns (ff_n40C_1v95) | +0.061 ns (ff_n40C_1v95) | sign-off |
| Setup slack, `scan_clk` 40 ns (shift), ss_100C_1v60 | >= 0 ns | +17.78 ns | +17.79 ns | sign-off |
| Setup and hold slack in the route stage's and the views' own timing, both modes, every corner | >= 0 ns | +0.153 / +0.061 ns at worst | +0.153 / +0.061 ns at worst | `make views`, `make eco` |
| Clock gating checks at all 329 gates, setup and hold, both modes, every corner | >= 0 ns | +4.20 / +0.27 ns at worst in the route stage and the views | +4.20 / +0.27 ns at worst in the ECO stage and the views | `make views`, `make eco`, sign-off |
| Block latency, last sample to first byte | <= 18,432 cycles, equal for every block | 15,193, spread 0 | 15,193, spread 0 | sign-off, testbench |
| Block interval, samples 8 cycles apart | <= 8,192 cycles | 8,192 | 8,192 | sign-off, testbench `workload` |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.39% (7.0 mV) | 0.39% (7.0 mV) | sign-off |
| Cells: estimate about 38,000; size check at most 1.5 times the planned 76,000 | <= 114,000 | 63,456 | 63,940 | sign-off |
| Die, outline limit of the specification, held from release 1.0 with its macros and pins | <= 3,333,000 um2 | 2,307.36 x 1,444.32 um, 3,332,566 um2 | same | sign-off, `make check-floorplan` |
| Register clock spread (project's clock report) | <= 0.3 ns | 0.289 ns at ss, 0.170 tt, 0.129 ff | 0.289 ns at ss, 0.170 tt, 0.129 ff | `make clock-report` |
| SRAM clock pins against mean register arrival | within 0.2 ns | 0.140 ns at ss, 0.087 tt, 0.049 ff | 0.144 ns at ss, 0.089 tt, 0.051 ff | `make clock-report` |
| DRC, LVS, antennas, router check | clean | 0, pass, 0, 0 | 0, pass, 0, 0 | sign-off |
| Line and branch coverage | >= 90% | 99.2%, 97.7% | 98.9%, 97.3% | sign-off |
| Mutants caught (all modules / control) | 85% / 70% | 93% / 85% | 93% / 85% | sign-off |
| Recursions equal to the frozen RTL (RTL and routed netlist) | proved | RECURSION EQUIVALENT | RECURSION EQUIVALENT | `make views`, `make eco` |
| ECO: cells added / moved | <= 150 / <= 400 | | 84 and 12 fill / 0 | ECO sign-off |
| ECO: clock tree, macros, pins, outline | unchanged | | unchanged (5 of 5 items) | ECO sign-off |

Paths that touch the SRAMs are timed on their typical-only Liberty with a
10% derate, so those slacks, the power and the IR drop are estimates.

## Status

Release 1.1.1 is signed off in both revisions: the whole sign-off of each
gives SIGNOFF PASS on the release layouts (routed DEF sha256 `21daf0b0...`
and `1399836c...`), with the power goal of at most 128 mW, and all of the
project's own checks pass (scan shift through all 16 chains, the
four-state reset check, the floorplan check with the die, macros and pins
of release 1.0, the clock report, the symbol order check, the recursion
equivalence, the ECO equivalence and the hand-off set check). The clock
report's register spread at ss_100C_1v60 meets its target by 0.011 ns.
The release notes in `doc/release.rst` list what is signed off, what is
estimated and what stays open. Commits after 3b43880 bring the documents
and run records up to date with the release run, and mend the ECO fault
run's site check (commit 81412cb), which is no step of `make signoff`.

The RTL was frozen at commit f76b0fa and changed after the freeze for the
review cases R9 to R12 (commit 37b6ce6) and for the clock gating of release
1.1. The recursions are unchanged since the freeze and proved equal to it.
The block is one flat level, so timing across a hierarchy of partitions does
not arise.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the flow through global placement with its checks, the equivalence
check of that netlist against the RTL, the early sign-off checks on the
placed design, the floorplan check, the unit testbenches and the symbol
order check. `make` rebuilds every result from the committed files, to GDS,
for both revisions, with each revision's hand-off set (`make views` and
`make eco`, described in `doc/integration.rst`); `make signoff` runs the
whole sign-off of both and the project's own checks on them. `make
power-check` runs the sign-off's power check alone on the routed layout and
splits the power by unit and register group, and `make check-floorplan
OUTLINE_REFERENCE=DEF` compares the die, macros and pins with an earlier
release's routed DEF.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, Verilator, OpenROAD (pictures and the
hand-off SPEF), Yosys (the recursion proofs), KLayout (GDS merge and the
hand-off check), Python 3, and the sky130A PDK with sky130_fd_sc_hd and the
sky130_sram_macros. Only the `signoff` command's SIGNOFF PASS signs the
block off.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review, release notes |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's changed RTL |
| `model/` | bit-exact reference model, transmitter and channel, vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbench vectors (`cases/`, `cases_eco/`), unit testbenches, reset, scan and symbol order checks, frozen recursions and their proof, ECO fault sites |
| `flow/` | constraints by mode, layout scripts and settings, floorplan and hand-off checks |
| `tools/` | tool commands, synthesis script, hooks, tool versions |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | table of runs and their records |
