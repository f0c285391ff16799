import argparse
import sys
from multiprocessing import Pool

from params import BLOCK_SYMBOLS, CURSOR, ITERATIONS
from transmitter import Transmitter, Channel, RATE_HALF, RATE_QUARTER, MULTIPATH, FLAT, level_label
from dfe import Equalizer
from tdec_model import decode

CHANNELS = {'multipath': MULTIPATH, 'flat': FLAT}
TRAINING_STEPS = (7, 4)

# slow tracking, because faster steps drift on wrong decisions near the threshold
DATA_STEPS = (12, 11)
LABEL_BITS = 3


def label_errors(decision, level):
    return bin(level_label(decision) ^ level_label(level)).count('1')


def measure(job):
    snr_db, rate, blocks, seed, taps, adapt, eco, training_steps, data_steps = job
    transmitter = Transmitter(seed)
    channel = Channel(taps, snr_db, seed + 1)

    # one training block, then data blocks back to back
    plan = [(None, transmitter.training_block())]
    plan += [transmitter.data_block(rate) for _ in range(blocks)]
    levels = [level for _, block in plan for level in block]
    samples = channel.samples(levels)

    equalizer = Equalizer()
    outputs = []
    for index, sample in enumerate(samples + [0] * CURSOR):
        block = index // BLOCK_SYMBOLS
        if index < len(samples):
            ff_step, fb_step = training_steps if block == 0 else data_steps
            tag = {'position': index % BLOCK_SYMBOLS, 'training': block == 0, 'adapt': int(adapt),
                   'ff_step': ff_step, 'fb_step': fb_step, 'restart': False}
        else:
            tag = None
        output = equalizer.push(sample, tag)
        if output is not None:
            outputs.append(output)

    symbol_errors = 0
    label_bit_errors = 0
    bit_errors = [0] * ITERATIONS
    failed = []
    for number, (bits, block_levels) in enumerate(plan[1:], start=1):
        block_outputs = outputs[number * BLOCK_SYMBOLS:(number + 1) * BLOCK_SYMBOLS]
        for output, level in zip(block_outputs, block_levels):
            symbol_errors += output['decision'] != level
            label_bit_errors += label_errors(output['decision'], level)

        def observe(iteration, result, bits=bits):
            bit_errors[iteration - 1] += sum(1 for got, sent in zip(result['bits'], bits) if got != sent)

        result = decode([output['soft'] for output in block_outputs], rate, observe, eco=eco)
        observe(ITERATIONS, result)
        if result['bits'] != bits:
            failed.append(number)
    return snr_db, symbol_errors, label_bit_errors, bit_errors, failed


def main(arguments):
    parser = argparse.ArgumentParser(
        description='uncoded and decoded errors against the signal-to-noise ratio')
    parser.add_argument('--snr', type=float, nargs='+', default=[10.0, 11.0, 12.0, 13.0, 14.0, 16.0, 18.0])
    parser.add_argument('--blocks', type=int, default=6)
    parser.add_argument('--rate', choices=('1/2', '1/4'), default='1/2')
    parser.add_argument('--seed', type=int, default=21)
    parser.add_argument('--channel', choices=sorted(CHANNELS), default='multipath')
    parser.add_argument('--frozen', action='store_true', help='keep the initial coefficients')
    parser.add_argument('--workers', type=int, default=2)
    parser.add_argument('--eco', action='store_true', help='inner extrinsic values scaled by 3/4')
    parser.add_argument('--runs', type=int, default=1,
                        help='runs per point; run r takes the seeds seed + 2 r and seed + 2 r + 1')
    parser.add_argument('--training-steps', type=int, nargs=2, default=list(TRAINING_STEPS), metavar=('FF', 'FB'),
                        help='ff_step and fb_step of the training block')
    parser.add_argument('--data-steps', type=int, nargs=2, default=list(DATA_STEPS), metavar=('FF', 'FB'),
                        help='ff_step and fb_step of the data blocks')
    options = parser.parse_args(arguments)

    rate = RATE_HALF if options.rate == '1/2' else RATE_QUARTER
    bits_per_block = BLOCK_SYMBOLS if rate == RATE_HALF else BLOCK_SYMBOLS // 2
    taps = CHANNELS[options.channel]
    adapt = not options.frozen
    training_steps = tuple(options.training_steps)
    data_steps = tuple(options.data_steps)
    jobs = [(snr, rate, options.blocks, options.seed + 2 * run, taps, adapt, options.eco, training_steps, data_steps)
            for snr in options.snr for run in range(options.runs)]
    with Pool(min(options.workers, len(jobs))) as pool:
        results = pool.map(measure, jobs)

    rows = []
    for snr in options.snr:
        mine = [result for result in results if result[0] == snr]
        bit_errors = [sum(result[3][n] for result in mine) for n in range(ITERATIONS)]
        rows.append((snr, sum(result[1] for result in mine), sum(result[2] for result in mine), bit_errors,
                     [result[4] for result in mine]))

    blocks = options.blocks * options.runs
    symbols = blocks * BLOCK_SYMBOLS
    bits = blocks * bits_per_block
    print('rate %s, channel %s %s, %d data blocks per run after one training block, %d runs per point' % (
        options.rate, options.channel, taps, options.blocks, options.runs))
    if options.eco:
        print('ECO revision: inner extrinsic values scaled by 3/4')
    if adapt:
        print('equalizer step shifts %d and %d in the training block, %d and %d after it' % (
            training_steps + data_steps))
    else:
        print('equalizer holds its initial coefficients')
    header = ['SNR dB', 'SER', 'uncoded BER']
    header += ['iter %d BER' % n for n in range(1, ITERATIONS + 1)] + ['failed']
    print('  '.join('%10s' % text for text in header))
    for snr_db, symbol_errors, label_bit_errors, bit_errors, failed in rows:
        cells = ['%10.1f' % snr_db, '%10.4f' % (symbol_errors / symbols),
                 '%10.4f' % (label_bit_errors / (LABEL_BITS * symbols))]
        cells += ['%10.5f' % (errors / bits) for errors in bit_errors]
        cells.append('%7d/%d' % (sum(len(run) for run in failed), blocks))
        print('  '.join(cells))
    print('data blocks left with errors after the last iteration, numbered from 1 after the training block, by run')
    for snr_db, _, _, _, failed in rows:
        print('%10.1f  %s' % (snr_db, '  '.join(','.join(str(n) for n in run) or '-' for run in failed)))
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
