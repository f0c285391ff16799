# Itaugua-TDEC

Itaugua-TDEC is the 8-VSB equalizer and ATSC-M/H turbo decoder block of a
handheld mobile-TV demodulator. It takes one 10-bit sample per symbol from the
front end, equalizes it with a decision-feedback equalizer (24 feedforward and
48 feedback taps), and decodes the serially concatenated code with an inner
and an outer sliding-window log-MAP decoder over five iterations. Decoded
bytes and a status packet per block leave on the east edge a fixed 15,129
cycles after each block's last symbol. The block is one flat level, `tdec`,
in sky130hd at 86.10 MHz with seven 1024x8 SRAMs and full scan.

![Routed layout of tdec](runs/layout.png)

## Targets and results

Figures are from the runs named in the last column (records in `runs/`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, `clk` 11.61 ns (func), ss_100C_1v60 | >= 0 ns | +0.277 ns | sign-off |
| Hold slack, every mode and corner | >= 0 ns | +0.088 ns (ff_n40C_1v95) | sign-off |
| Setup slack, `scan_clk` 40 ns (shift) | >= 0 ns | +17.48 ns | sign-off |
| Block latency, last sample to first byte | <= 18,432 cycles, equal for every block | 15,129, spread 0 | sign-off, testbench |
| Block interval, samples 8 cycles apart | <= 8,192 cycles | 8,192 | sign-off, testbench `workload` |
| Static IR drop per rail, 5 mW per SRAM | <= 3% | 0.51% (9.2 mV) | sign-off |
| Power on the workload (estimate, typical-only SRAM model) | | 151.8 mW | sign-off |
| Synthesized cells (estimate 38,000; planned 76,000, at most 1.5 times) | | 67,412 | sign-off |
| Utilization at the floorplan, of the area left by macros and halos | 46% | 45.94% | `runs/01-first-synthesis.rst` |
| Die (outline at RTL freeze) | width 1.6 x height | 2,305.06 x 1,441.60 um, 3.323 mm2 | sign-off |
| Region density at placement | <= 60% | 55.9% at most | `runs/03-placement.rst` |
| Register clock skew (project's clock report) | <= 0.3 ns | 0.319 ns at ss (open), 0.180 tt, 0.118 ff | `runs/04-route.rst` |
| SRAM clock pins against mean register insertion | within 0.2 ns | 0.139 ns at most | `runs/04-route.rst` |
| DRC, LVS, antennas, router check | clean | 0, pass, 0, 0 | sign-off |
| Line and branch coverage | >= 90% | pass | sign-off |
| Mutants caught (all modules / control) | 85% / 70% | 93% / 95% | sign-off, `runs/02-mutants.rst` |

"Sign-off" is the whole `signoff run signoff/tdec.toml` on the RTL of commit
f76b0fa and the layout built from it (`runs/05-signoff.rst`). Paths that
touch the SRAMs are timed on their typical-only Liberty with a 10% derate, so
those slacks and the SRAM power are estimates.

## Status

The RTL is frozen at commit f76b0fa. The whole sign-off on the layout built
from it gives SIGNOFF PASS (`runs/05-signoff.rst`), and the scan shift
simulation through all 16 chains, the four-state reset check and the
floorplan check pass. The block is not signed off yet: the project's clock
report measures a register clock spread of 0.319 ns at the slow corner
against the 0.3 ns target, which stands open in `signoff/pending`
(`runs/04-route.rst`), so `make signoff` fails on it. The block is one flat
level, so timing across a hierarchy of partitions does not arise. The
functional ECO (scaling of the inner extrinsic values by 3/4) is not made
yet.

## Building and testing

The test command, which CI runs, is

    make ci

It runs the sign-off command's lock, design, testbench, coverage and mutant
checks, the flow through global placement with its checks, the equivalence
check of that netlist against the RTL, the early sign-off checks on the
placed design and the floorplan check. `make` rebuilds every result from the
committed files, to GDS; `make signoff` runs the whole sign-off on it.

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
| `model/` | bit-exact reference model, transmitter and channel, vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | testbench vectors (`cases/`), unit testbenches, reset and scan checks |
| `flow/` | constraints by mode, layout scripts and settings, floorplan check |
| `tools/` | tool commands, synthesis script, hooks, tool versions |
| `signoff/` | sign-off configuration, locked limits, open items |
| `runs/` | table of runs and their records |
