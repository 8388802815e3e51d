"""Cycle-level throughput estimate of the vdec component rotation."""

import argparse
from collections import deque

import numpy as np

import vdec_encoder as encoder
import vdec_model as model

CLOCK_MHZ = 80.0
FIFO_DEPTH = 32
WORD_BITS = 64

# The engine needs one cycle to see the end of its data before comp_valid.
END_CYCLES = 1

# buf_free follows the last read by the capture register, the stage behind
# it and the clear of that word.
CLEAR_CYCLES = 3

# comp_valid to comp_take, then the first read address
READER_START_CYCLES = 1

# column pass, transpose and row pass behind the last read
IDCT_LATENCY = 140


class Engine:
    def __init__(self, far):
        self.delay = 1 if far else 0
        self.free_times = []
        self.ready = 0
        self.buffer_free = 0


def component_words(byte_count):
    return (byte_count + 7) // 8


def simulate(workload, engines, fifo_depth=FIFO_DEPTH):
    """Cycle count and sample count of a traced workload.

    workload holds (packet, tuser, codeword ends of Y, Cb and Cr) as
    make_workload returns them with with_codewords. We walk every FIFO word
    and codeword in stream order and give each event the first cycle at
    which everything it waits for is done. The pixel port is never held.
    """
    units = [Engine(index >= 2) for index in range(engines)]
    dispatch = -1
    reader = 0
    samples = 0
    component = 0

    # The dispatcher writes one FIFO word a cycle, descriptors included, in
    # strict order. Its input brings eight bytes a cycle, so it never limits.
    def send(unit):
        nonlocal dispatch
        index = len(unit.free_times)
        credit = 0
        if index >= fifo_depth:
            freed = unit.free_times[index - fifo_depth]
            if freed is None:
                raise RuntimeError("FIFO word needed before it is decoded")
            credit = freed + 1 + unit.delay
        dispatch = max(dispatch + 1, credit)
        unit.free_times.append(None)
        return dispatch + 1 + unit.delay

    for packet, tuser, ends_by_component in workload:
        fields = model.parse_packet(packet, tuser)
        blocks_by_component = model.component_blocks(fields["mbs"])
        samples += 64 * sum(blocks_by_component)

        for data, blocks, ends in zip(fields["components"], blocks_by_component,
                                      ends_by_component):
            unit = units[component % engines]
            component += 1
            words = component_words(len(data))

            # descriptor
            arrival = send(unit)
            start = max(unit.ready, unit.buffer_free + 1, arrival)
            unit.free_times[-1] = start
            first_word = len(unit.free_times)
            time = start + 1

            # codewords in order, each after the word holding its last bit
            pending = deque(zip([0] + ends[:-1], ends))
            arrivals = []
            last_user = [None] * words
            oldest = 0
            for word in range(words):
                arrivals.append(send(unit))
                while pending and (pending[0][1] - 1) // WORD_BITS <= word:
                    begin, end = pending.popleft()
                    time = max(time, arrivals[-1]) + 1
                    for used in range(begin // WORD_BITS, word + 1):
                        last_user[used] = time

                # words behind the window leave the FIFO, dropped ones as they come
                window = pending[0][0] // WORD_BITS if pending else word + 1
                while oldest < window:
                    unit.free_times[first_word + oldest] = \
                        last_user[oldest] or max(time, arrivals[oldest])
                    oldest += 1

            if pending:
                raise ValueError("codeword ends beyond the component data")
            done = time + END_CYCLES
            unit.ready = done

            # reader drains the component in stream order
            read_start = max(reader, done + READER_START_CYCLES)
            reader = read_start + 32 * blocks
            unit.buffer_free = reader + CLEAR_CYCLES

    return reader + IDCT_LATENCY, samples


def msamples_per_second(cycles, samples):
    return samples / cycles * CLOCK_MHZ


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slices", type=int, default=200)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--fifo-depth", type=int, default=FIFO_DEPTH)
    parser.add_argument("--interlaced", action="store_true")
    parser.add_argument("--rates", help="bits per sample of successive slices, "
                        "repeated over the stream (for example 3.0,1.1), in "
                        "place of the mixed frame")
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    if arguments.rates:
        rates = [float(rate) for rate in arguments.rates.split(",")]
        workload = [encoder.make_slice_at_rate(rng, 3, arguments.interlaced,
                                               rates[index % len(rates)],
                                               with_codewords=True)
                    for index in range(arguments.slices)]
        print(encoder.workload_statistics(workload))
    else:
        workload = encoder.make_workload(rng, arguments.slices,
                                         interlaced=arguments.interlaced,
                                         with_codewords=True)
    for engines in (3, 4):
        cycles, samples = simulate(workload, engines, arguments.fifo_depth)
        print(f"ENGINES {engines}  FIFO {arguments.fifo_depth} x 64  "
              f"cycles {cycles}  samples {samples}  "
              f"{msamples_per_second(cycles, samples):.1f} Msample/s "
              f"at {CLOCK_MHZ:.0f} MHz")


if __name__ == "__main__":
    main()
