import sys
from collections import deque

from params import (BLOCK_SYMBOLS, SYMBOL_CYCLES, CURSOR, FB_TAPS, SLOT_DELAY, LATENCY, ITERATIONS,
                    MIN_GAP, MAX_WAIT, FLUSH_SLACK, WINDOW_END, RESUME_INTERVAL,
                    TAG_FF_STEP, TAG_FB_STEP, TAG_OUTER_RATE, TAG_TRAINING, TAG_ADAPT, TAG_EQ_RESTART,
                    DEFAULT_FF_STEP, DEFAULT_FB_STEP, DEFAULT_OUTER_RATE, DEFAULT_TRAINING, DEFAULT_ADAPT)
from dfe import Equalizer
from inner_siso import inner_pass, scale_extrinsic
from outer_siso import outer_pass

OP_WORD = 0x01
OP_RESET_LOW = 0x02
OP_RESET_HIGH = 0x03
OP_END = 0xFF

WRITE_CYCLES = 16
TAIL_READ = 60
STATUS_OFFSET = 1024
STATUS_SPACING = 8
RELEASE_EDGES = 2

FLAG_RATE = 0x01
FLAG_TRAINING = 0x02
FLAG_DISCARDED = 0x04
FLAG_EARLY_SYNC = 0x08
FLAG_SPACING = 0x10
FLAG_TIMING = 0x20
FLAG_OUTSIDE = 0x40
REASONS = {FLAG_EARLY_SYNC: 'early', FLAG_SPACING: 'spacing', FLAG_TIMING: 'timing'}


def decode(symbols, rate, observe=None, pages=None, eco=False):
    prior2 = None
    prior1 = None
    for iteration in range(1, ITERATIONS + 1):
        ext2, ext1 = inner_pass(symbols, prior2, prior1)
        if eco:
            ext2 = [scale_extrinsic(value) for value in ext2]
            ext1 = [scale_extrinsic(value) for value in ext1]
        if pages is not None:
            pages(iteration, 'inner', ext2, ext1)
        if iteration == ITERATIONS:
            return outer_pass(ext2, ext1, rate, True)
        if observe is not None:
            observe(iteration, outer_pass(ext2, ext1, rate, True))
        prior2, prior1 = outer_pass(ext2, ext1, rate, False)
        if pages is not None:
            pages(iteration, 'outer', prior2, prior1)


def pack_bits(bits):
    data = []
    for start in range(0, len(bits), 8):
        value = 0
        for bit in bits[start:start + 8]:
            value = (value << 1) | bit
        data.append(value)
    return data


class Block:
    def __init__(self, start, settings):
        self.start = start
        self.settings = settings
        self.count = 0
        self.spacing_error = False
        self.end = None
        self.accepted = False
        self.sequence = None
        self.report = None
        self.symbols = [None] * BLOCK_SYMBOLS
        self.decisions = [None] * BLOCK_SYMBOLS
        self.filled = 0
        self.zeros = 0
        self.energy_sum = 0
        self.result = None


class TdecModel:
    def __init__(self, fb_taps=FB_TAPS, pages=None, eco=False):
        self.equalizer = Equalizer(fb_taps=fb_taps)
        self.pages = pages
        self.eco = eco
        self.outputs = []
        self.log = []
        self.blocks = []
        self.finished = []
        self.starts = []
        self.flushes = []
        self.reset_state()
        self.in_reset = True
        self.accept_from = None

    def reset_state(self):
        self.equalizer.reset()
        self.line = deque()
        self.ff_step = DEFAULT_FF_STEP
        self.fb_step = DEFAULT_FB_STEP
        self.rate = DEFAULT_OUTER_RATE
        self.training = DEFAULT_TRAINING
        self.adapt = DEFAULT_ADAPT
        self.restart = False
        self.receiving = None
        self.last_sample = None
        self.sample_start = None
        self.last_start = None
        self.tail = None
        self.sequence = 0
        self.flags = 0
        self.discards = 0
        self.previous_end = None

    def run(self, events, end):
        # a reset edge takes effect before a word sampled at the same edge
        for cycle, op, word in sorted(events, key=lambda event: (event[0], event[1] == OP_WORD)):
            if cycle >= end:
                break
            if op == OP_RESET_LOW:
                if not self.in_reset:
                    self.advance(cycle)
                self.assert_reset(cycle)
            elif op == OP_RESET_HIGH:
                if self.in_reset:
                    self.in_reset = False
                    self.accept_from = cycle + RELEASE_EDGES
            elif op == OP_WORD:
                if self.in_reset or cycle < self.accept_from:
                    continue
                self.advance(cycle)
                self.word(cycle, word)
            else:
                raise ValueError('unknown stimulus op %#x' % op)
        if not self.in_reset:
            self.advance(end)
        return sorted(output for output in self.outputs if output[0] < end)

    def assert_reset(self, cycle):
        # outputs go low at once and in-flight blocks are lost
        self.outputs = [output for output in self.outputs if output[0] < cycle]
        cut = [block for block in self.finished if block.last_output >= cycle]
        for block in sorted(cut + self.blocks, key=lambda block: block.start):
            self.log.append((cycle, 'lost', block.start))
        self.blocks = []
        self.reset_state()
        self.in_reset = True

    def word(self, cycle, word):
        data = word & 0x3FF
        if word & 0x800:
            self.configure(data >> 7, data & 0x7F)
        else:
            self.sample(cycle, data - 1024 if data & 0x200 else data, bool(word & 0x400))

    def configure(self, tag, value):
        if tag == TAG_FF_STEP:
            self.ff_step = value & 0xF
        elif tag == TAG_FB_STEP:
            self.fb_step = value & 0xF
        elif tag == TAG_OUTER_RATE:
            self.rate = value & 1
        elif tag == TAG_TRAINING:
            self.training = value & 1
        elif tag == TAG_ADAPT:
            self.adapt = value & 1
        elif tag == TAG_EQ_RESTART:
            self.restart = True

    def sample(self, cycle, value, sync):
        # a dropped sample has no other effect, in_sync included
        if self.last_sample is not None and (cycle - self.last_sample < MIN_GAP or self.sample_start > cycle):
            if self.receiving is not None:
                self.receiving.spacing_error = True
            self.log.append((cycle, 'dropped'))
            return
        start = cycle if self.last_start is None else max(cycle, self.last_start + SYMBOL_CYCLES)
        assert start - cycle <= MAX_WAIT, 'sample at %d waits %d cycles' % (cycle, start - cycle)
        self.last_sample = cycle
        self.sample_start = start

        if sync:
            if self.receiving is not None:
                self.discard(cycle, self.receiving, FLAG_EARLY_SYNC)
            settings = {'rate': self.rate, 'training': self.training, 'adapt': self.adapt,
                        'ff_step': self.ff_step, 'fb_step': self.fb_step, 'restart': self.restart}
            self.restart = False
            self.receiving = Block(cycle, settings)
            self.blocks.append(self.receiving)

        block = self.receiving
        if block is None:
            self.flags |= FLAG_OUTSIDE
            self.push(value, None, None, start)
        else:
            settings = block.settings
            tag = {'position': block.count, 'training': settings['training'],
                   'adapt': settings['adapt'], 'ff_step': settings['ff_step'],
                   'fb_step': settings['fb_step'],
                   'restart': settings['restart'] and block.count == 0}
            self.push(value, tag, (block, block.count), start)
            block.count += 1

        # every block's 1,024th sample opens a tail, whatever the block's outcome
        if self.tail is not None:
            self.tail['real'] += 1
            self.follow(start)
        if block is not None and block.count == BLOCK_SYMBOLS:
            self.receiving = None
            block.end = cycle
            self.tail = {'end': cycle, 'real': 0, 'count': 0, 'flush': None}
            self.offer(cycle, block)

    def follow(self, start):
        tail = self.tail
        tail['count'] += 1
        count = tail['count']
        limit = tail['end'] + SYMBOL_CYCLES * count + FLUSH_SLACK + 1
        assert start <= limit, 'follower %d of the block ending at %d starts at %d, after %d' % (
            count, tail['end'], start, limit)

        # follower j completes position 1,023 - (CURSOR - j), written by t + 8 j + 153
        written = start + WRITE_CYCLES
        position = BLOCK_SYMBOLS - 1 - CURSOR + count
        assert written <= tail['end'] + SYMBOL_CYCLES * count + 153, (
            'position %d of the block ending at %d is written at %d' % (position, tail['end'], written))
        assert written <= tail['end'] + SLOT_DELAY + TAIL_READ, (
            'position %d of the block ending at %d is written after pass I1 reads it' % (position, tail['end']))
        if count == CURSOR:
            self.tail = None

    def advance(self, cycle):
        # the flush starts at the first edge past the limit of the next follower
        tail = self.tail
        if tail is not None and tail['flush'] is None:
            limit = tail['end'] + SYMBOL_CYCLES * (tail['real'] + 1) + FLUSH_SLACK
            if limit + 1 <= cycle:
                tail['flush'] = limit + 1
                self.flushes.append({'end': tail['end'], 'start': limit + 1, 'zeros': 0})
                self.log.append((limit + 1, 'flush', tail['end'], tail['real']))

        # zero samples start strictly before the edge, so a sample accepted at the edge goes first
        while self.tail is not None and self.tail['flush'] is not None:
            edge = max(self.tail['flush'], self.last_start + SYMBOL_CYCLES)
            if edge >= cycle:
                break
            self.push(0, None, 'zero', edge)
            self.flushes[-1]['zeros'] += 1
            if self.receiving is not None and self.receiving.count > 0:
                self.receiving.zeros += 1
            self.follow(edge)

    def push(self, value, tag, owner, start):
        self.starts.append((start, owner))
        self.last_start = start
        if owner == 'zero':
            owner = None
        self.line.append(owner)
        output = self.equalizer.push(value, tag)
        if len(self.line) <= CURSOR:
            assert output is None
            return
        assert output is not None
        owner = self.line.popleft()
        if owner is None:
            return
        block, position = owner
        assert output['tag'] is not None and output['tag']['position'] == position
        block.symbols[position] = output['soft']
        block.decisions[position] = output['decision']
        block.energy_sum += output['error'] ** 2
        block.filled += 1
        if block.filled == BLOCK_SYMBOLS and block.accepted:
            self.finish(block)

    def discard(self, cycle, block, reason):
        self.discards += 1
        self.flags |= FLAG_DISCARDED | reason
        if block.spacing_error:
            self.flags |= FLAG_SPACING
        if block in self.blocks:
            self.blocks.remove(block)
        self.log.append((cycle, REASONS[reason], block.start))

    def offer(self, cycle, block):
        if block.spacing_error:
            self.discard(cycle, block, FLAG_SPACING)
            return
        if self.previous_end is not None:
            interval = cycle - self.previous_end
            assert interval >= BLOCK_SYMBOLS * SYMBOL_CYCLES - MAX_WAIT, (
                'block ending at %d only %d cycles after the previous one' % (cycle, interval))
            if WINDOW_END < interval < RESUME_INTERVAL:
                self.discard(cycle, block, FLAG_TIMING)
                return
            assert interval >= RESUME_INTERVAL or block.zeros == 0, (
                'zero samples inside the block ending at %d, %d cycles after the previous one' % (
                    cycle, interval))

        block.accepted = True
        block.sequence = self.sequence
        block.report = (self.flags, self.discards)
        self.sequence = (self.sequence + 1) & 0xFF
        self.flags = 0
        self.discards = 0
        self.previous_end = cycle
        self.log.append((cycle, 'accepted', block.start, block.sequence))
        if block.filled == BLOCK_SYMBOLS:
            self.finish(block)

    def finish(self, block):
        settings = block.settings
        hook = None
        if self.pages is not None:
            def hook(iteration, kind, page2, page1):
                self.pages(block, iteration, kind, page2, page1)
        block.result = decode(block.symbols, settings['rate'], pages=hook, eco=self.eco)

        # data packet
        first = block.end + LATENCY
        step = SYMBOL_CYCLES if settings['rate'] == 0 else 2 * SYMBOL_CYCLES
        for n, value in enumerate(pack_bits(block.result['bits'])):
            self.outputs.append((first + step * n, value, int(n == 0), 0))

        # status packet
        flags, discards = block.report
        flags &= ~(FLAG_RATE | FLAG_TRAINING)
        if settings['rate']:
            flags |= FLAG_RATE
        if settings['training']:
            flags |= FLAG_TRAINING
        energy = min(0xFFFF, block.energy_sum >> 12)
        weak = block.result['weak']
        status = [block.sequence, flags, min(0xFF, discards), energy >> 8, energy & 0xFF,
                  weak >> 8, weak & 0xFF, min(0xFF, block.result['marginal'])]
        for j, value in enumerate(status):
            self.outputs.append((first + STATUS_OFFSET + STATUS_SPACING * j, value, int(j == 0), 1))
        block.last_output = self.outputs[-1][0]
        self.blocks.remove(block)
        self.finished.append(block)


def read_hex(path):
    records = []
    with open(path) as handle:
        for line in handle:
            line = line.split('//')[0].strip()
            if line:
                records.append(int(line, 16))
    return records


def read_stimulus(path):
    events = []
    end = None
    for record in read_hex(path):
        op = record >> 56
        cycle = (record >> 24) & 0xFFFFFFFF
        if op == OP_END:
            end = cycle
        else:
            events.append((cycle, op, record & 0xFFF))
    if end is None:
        raise ValueError('%s has no end record' % path)
    return events, end


def read_expected(path):
    outputs = []
    end = None
    for record in read_hex(path):
        op = record >> 56
        cycle = (record >> 24) & 0xFFFFFFFF
        if op == OP_END:
            end = cycle
        else:
            outputs.append((cycle, record & 0xFF, (record >> 8) & 1, (record >> 9) & 1))
    return outputs, end


def main(arguments):
    eco = '--eco' in arguments
    arguments = [argument for argument in arguments if argument != '--eco']
    if len(arguments) not in (1, 2):
        print('usage: python3 model/tdec_model.py [--eco] STIM_HEX [EXPECT_HEX]')
        return 2
    events, end = read_stimulus(arguments[0])
    model = TdecModel(eco=eco)
    outputs = model.run(events, end)
    for entry in model.log:
        print('edge %d: %s' % (entry[0], ' '.join(str(field) for field in entry[1:])))
    print('%d output bytes before edge %d' % (len(outputs), end))
    if len(arguments) == 2:
        expected, expected_end = read_expected(arguments[1])
        if expected != outputs or expected_end != end:
            print('MISMATCH against %s' % arguments[1])
            for ours, theirs in zip(outputs, expected):
                if ours != theirs:
                    print('  first difference: model %s, file %s' % (ours, theirs))
                    break
            else:
                print('  model %d bytes, file %d bytes, end %d and %s' % (
                    len(outputs), len(expected), end, expected_end))
            return 1
        print('matches %s' % arguments[1])
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv[1:]))
