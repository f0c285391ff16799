#!/usr/bin/env python3
"""Run the outer SISO unit bench on altered copies of the RTL; every copy must fail."""
import argparse
import os
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
CELLS = os.path.join(os.environ.get('PDK_ROOT', '/nonexistent'), 'sky130A', 'libs.ref', 'sky130_fd_sc_hd', 'verilog')
KIT = ['-DFUNCTIONAL', '-DUNIT_DELAY=', os.path.join(CELLS, 'primitives.v'), os.path.join(CELLS, 'sky130_fd_sc_hd.v')]
SOURCES = ['tdec_clock_gate.sv', 'tdec_outer_maxs.sv', 'tdec_outer_acs.sv', 'tdec_outer_branch.sv', 'tdec_outer_llr.sv',
           'tdec_outer_siso.sv']

MUTANTS = [
    ('table_near', 'tdec_outer_acs.sv', ">= 4'd13", ">= 4'd12"),
    ('table_far', 'tdec_outer_acs.sv', "<= 4'd9)", "<= 4'd8)"),
    ('no_rescale', 'tdec_outer_acs.sv', '& ~rescale', ''),
    ('select_equal', 'tdec_outer_acs.sv', "3'b100: result", "3'b000: result"),
    ('tree_table', 'tdec_outer_maxs.sv', ">= 4'd7)", ">= 4'd6)"),
    ('branch_c2_c3', 'tdec_outer_branch.sv', 'HIGH = 2 * (u ^ A) + (A ^ B)', 'HIGH = 2 * (A ^ B) + (u ^ A)'),
    ('tree_pairing', 'tdec_outer_llr.sv', "'{1, 2, 5, 6}", "'{1, 5, 2, 6}"),
    ('start_metric', 'tdec_outer_siso.sv', "12'd512}", "12'd256}"),
    ('end_beta', 'tdec_outer_siso.sv', 'backward_end2 ? ZERO_METRICS : warmup_metric',
     'warmup_metric'),
    ('warmup_start', 'tdec_outer_siso.sv', '.first  (warmup_first2)', ".first  (1'b0)"),
    ('half_prior', 'tdec_outer_siso.sv', 'half ? sum_prior[3] : sum_prior[1]',
     'half ? sum_prior[1] : sum_prior[3]'),
    ('saturation', 'tdec_outer_siso.sv', "saturated1 = 8'h81", "saturated1 = 8'h80"),
    ('weak_limit', 'tdec_outer_siso.sv', '(information < 16\'sd16)', '(information <= 16\'sd16)'),
    ('marginal_hold', 'tdec_outer_siso.sv', " && marginal_count != 8'd255", ''),
    ('alpha_order', 'tdec_outer_siso.sv', 'forward_address <= forward_odd ? ~offset : offset',
     'forward_address <= offset'),
    ('restart_write', 'tdec_outer_siso.sv', "wr_en <= tree_go2 & ~pass_last & ~start",
     "wr_en <= tree_go2 & ~pass_last"),
    ('restart_flags', 'tdec_outer_siso.sv', "tree_go1 <= sum_go & ~start", "tree_go1 <= sum_go"),
    ('decision_sign', 'tdec_outer_siso.sv', "decision_bit <= information > 16'sd0",
     "decision_bit <= information >= 16'sd0"),
]


def build_and_run(name, directory, vectors, log):
    objects = os.path.join(directory, 'obj')
    command = ['verilator', '--binary', '--timing', '-j', '2', '-Wno-fatal', '-Wno-lint', '-Wno-style',
               '--top-module', 'outer_siso_tb', '-Mdir', objects] + KIT + \
              [os.path.join(directory, source) for source in SOURCES] + \
              [os.path.join(HERE, 'outer_siso_tb.sv')]
    built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if built.returncode != 0:
        return 'build failed'
    run = subprocess.run([os.path.join(objects, 'Vouter_siso_tb'), f'+vectors={vectors}'],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write(run.stdout.encode())
    if 'UNIT FAIL' in run.stdout and run.returncode != 0:
        return 'killed'
    if 'UNIT PASS' in run.stdout and run.returncode == 0:
        return 'SURVIVED'
    return 'no verdict'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--build', default=os.path.join(ROOT, 'build', 'outer', 'mutants'))
    parser.add_argument('--vectors', default=os.path.join(ROOT, 'build', 'outer', 'unit', 'vectors.hex'))
    parser.add_argument('names', nargs='*')
    arguments = parser.parse_args()

    if not os.path.exists(arguments.vectors):
        print(f"MUTANTS FAIL: no vectors at {arguments.vectors}")
        return 1

    failures = 0
    for name, source, old, new in MUTANTS:
        if arguments.names and name not in arguments.names:
            continue
        directory = os.path.join(arguments.build, name)
        shutil.rmtree(directory, ignore_errors=True)
        os.makedirs(directory)
        for file in SOURCES:
            shutil.copy(os.path.join(ROOT, 'rtl', file), directory)
        path = os.path.join(directory, source)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            print(f"{name}: pattern found {text.count(old)} times in {source}")
            failures += 1
            continue
        with open(path, 'w') as handle:
            handle.write(text.replace(old, new))
        with open(os.path.join(directory, 'run.log'), 'wb') as log:
            verdict = build_and_run(name, directory, arguments.vectors, log)
        print(f"{name}: {verdict}", flush=True)
        if verdict != 'killed':
            failures += 1

    print("MUTANTS PASS" if failures == 0 else f"MUTANTS FAIL: {failures} not killed")
    return 0 if failures == 0 else 1


if __name__ == '__main__':
    sys.exit(main())
