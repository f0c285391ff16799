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

Figures are from the runs named in the last column (records in `runs/`).
"Sign-off" is the whole `signoff run signoff/tdec.toml --record` on the
layout that `make` builds at commit 0249507 (`runs/08-signoff.rst`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `clk` 11.61 ns (func), ss_100C_1v60 | >= 0 ns | +0.170 ns | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.104 ns (ff_n40C_1v95) | sign-off |
| Setup slack, `scan_clk` 40 ns (shift) | >= 0 ns | +17.13 ns | sign-off |
| Block latency, last sample to first byte | <= 18,432 cycles, equal for every block | 15,193, spread 0 | sign-off, testbench |
| Block interval, samples 8 cycles apart | <= 8,192 cycles | 8,192 | sign-off, testbench `workload` |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.51% (9.1 mV) | sign-off |
| Power on the workload (estimate, typical-only SRAM model) | | 151.1 mW | sign-off |
| Synthesized cells (estimate 38,000; planned 76,000, at most 1.5 times) | | 67,870 | sign-off |
| Utilization at the floorplan, of the area left by macros and halos | 46% | 45.84% | floorplan check |
| Die | width 1.6 x height | 2,307.36 x 1,444.32 um, 3.333 mm2 | sign-off |
| Register clock skew (project's clock report) | <= 0.3 ns | 0.245 ns at ss, 0.136 tt, 0.098 ff | `runs/07-clock-skew.rst` |
| SRAM clock pins against mean register insertion | within 0.2 ns | 0.124 ns at most | `runs/07-clock-skew.rst` |
| DRC, LVS, antennas, router check | clean | 0, pass, 0, 0 | sign-off |
| Line and branch coverage | >= 90% | 99.3%, 97.9% | sign-off |
| Mutants caught (all modules / control) | 85% / 70% | 93% / 90% | sign-off, `runs/06-review-cases.rst` |
| ECO: cells added / moved | <= 150 / <= 400 | 81 / 0 | `runs/09-eco.rst` |
| ECO: clock tree, macros, pins, outline | unchanged | unchanged | `runs/09-eco.rst` |
| ECO: setup through the scalers, ss | >= 0 ns | +5.19 ns | `runs/09-eco.rst` |

Paths that touch the SRAMs are timed on their typical-only Liberty with a
10% derate, so those slacks and the SRAM power are estimates.

## Status

The base revision is signed off: the whole sign-off gives SIGNOFF PASS on
the layout of commit 0249507 (`runs/08-signoff.rst`), and the project's own
checks pass on it (scan shift through all 16 chains, the four-state reset
check, the floorplan check, the clock report and the symbol order check).
The RTL was frozen at commit f76b0fa and changed after the freeze for the
review cases R9 to R12 (commit 37b6ce6, `runs/06-review-cases.rst`). The
ECO revision is signed off too: its whole sign-off gives SIGNOFF PASS, with
the clock tree, macros, pins and outline unchanged, and its equivalence,
scan shift and clock checks pass (`runs/09-eco.rst`). The block is one flat level, so timing across a
hierarchy of partitions does not arise.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the flow through global placement with its checks, the equivalence
check of that netlist against the RTL, the early sign-off checks on the
placed design, the floorplan check, the unit testbenches and the symbol
order check. `make` rebuilds every result from the committed files, to GDS,
for both revisions; `make signoff` runs the whole sign-off of both and the
project's own checks on them.

Required tools: the `signoff` command (the project's sign-off), the
synthesis, layout, simulation and equivalence tools listed with their
versions in `tools/README.rst`, Verilator, OpenROAD (pictures), KLayout (GDS
merge), Python 3, and the sky130A PDK with sky130_fd_sc_hd and the
sky130_sram_macros.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `eco/` | the ECO revision's changed RTL |
| `model/` | bit-exact reference model, transmitter and channel, vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbench vectors (`cases/`, `cases_eco/`), unit testbenches, reset, scan and symbol order checks |
| `flow/` | constraints by mode, layout scripts and settings, floorplan check |
| `tools/` | tool commands, synthesis script, hooks, tool versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
