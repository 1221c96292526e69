#!/usr/bin/env python3
"""Cycle model of the request path, used to size the credited buffers."""

# Assumptions, stated again in the performance document:
#  - every decision at an edge uses the values the registers held before it
#  - a credit freed at edge E is registered once, reaches the sender's counter
#    at E+1 and can be spent at E+2 (crossbar slots, bank FIFO, landing FIFO
#    and acknowledge buffer entries alike)
#  - req_ready is a register, low when the input FIFO would be full or all 16
#    acknowledge entries would be reserved after the edge
#  - decode may refill a send buffer entry that a send empties at the same edge
#  - the record entry and the downgrade buffer are always free (all hits, no
#    protected window), and the flush unit takes a sweep record one edge after
#    it is made
#  - in the latency run every swept line is of the old epoch, so every sweep
#    read is followed by a write-back
#  - acknowledge consumers are always ready

import argparse
import collections
import multiprocessing
import random
import sys

from address_map import locate

PORTS = 8
ACK_ENTRIES = 16
INPUT_ENTRIES = 2
SEND_ENTRIES = 2
SWEEP_HOLDOFF = 4
SETS = 256

# request fields
PORT, BANK, NEWLY, ACCEPTED = range(4)

SWEEP = "sweep"


class Engine:
    def __init__(self, banks, bank_fifo, landing_fifo, source, port_arbiters=1, sweep=False):
        self.banks = banks
        self.bank_fifo_depth = bank_fifo
        self.landing_depth = landing_fifo
        self.source = source
        self.edge = 0

        # ingress
        self.ready = [True] * PORTS
        self.input_fifo = [collections.deque() for _ in range(PORTS)]
        self.send_buffer = [[] for _ in range(PORTS)]
        self.reserved = [0] * PORTS
        self.free_return = [0] * PORTS
        self.ack_buffer = [collections.deque() for _ in range(PORTS)]
        self.slot_credit = [[1] * banks for _ in range(PORTS)]
        self.slot_return = [[0] * banks for _ in range(PORTS)]

        # request crossbar
        self.slot = [[None] * PORTS for _ in range(banks)]
        self.slot_count = [0] * banks
        self.bank_pointer = [0] * banks
        self.fifo_credit = [bank_fifo] * banks
        self.fifo_return = [0] * banks

        # banks
        self.fifo = [collections.deque() for _ in range(banks)]
        self.read_latch = [None] * banks
        self.result = [None] * banks
        self.write_back = [False] * banks
        self.landing_credit = [landing_fifo] * banks
        self.landing_return = [0] * banks
        self.sweep_active = [sweep] * banks
        self.sweep_set = [0] * banks
        self.sweep_record = [False] * banks
        self.sweep_holdoff = [0] * banks

        # acknowledge crossbar

        # With two arbiters a port takes one landing head from an even bank and
        # one from an odd bank at the same edge, into two acknowledge buffer
        # write ports.
        self.landing = [collections.deque() for _ in range(banks)]
        self.port_arbiters = port_arbiters
        self.port_pointer = [[0] * port_arbiters for _ in range(PORTS)]

        self.lookups = 0
        self.latencies = []

    def step(self):
        edge = self.edge
        banks = self.banks

        # acknowledge consumers
        free_new = [0] * PORTS
        for port in range(PORTS):
            if self.ack_buffer[port]:
                request = self.ack_buffer[port].popleft()
                self.latencies.append((request, edge - request[ACCEPTED]))
                free_new[port] = 1

        # port arbiters over the landing FIFO heads
        arbiters = self.port_arbiters
        waiting = [[[] for _ in range(arbiters)] for _ in range(PORTS)]
        for bank in range(banks):
            if self.landing[bank]:
                waiting[self.landing[bank][0][PORT]][bank % arbiters].append(bank)
        landing_return_new = [0] * banks
        for port in range(PORTS):
            for arbiter in range(arbiters):
                candidates = waiting[port][arbiter]
                if not candidates:
                    continue
                pointer = self.port_pointer[port][arbiter]
                bank = min(candidates, key=lambda b: (b - pointer) % banks)
                self.ack_buffer[port].append(self.landing[bank].popleft())
                landing_return_new[bank] = 1
                self.port_pointer[port][arbiter] = (bank + 1) % banks

        # bank pipelines
        fifo_return_new = [0] * banks
        for bank in range(banks):
            if self.result[bank] is not None:
                self.landing[bank].append(self.result[bank])
                assert len(self.landing[bank]) <= self.landing_depth

            latched = self.read_latch[bank]
            self.result[bank] = None
            write_back_next = False
            record_next = False
            if latched is SWEEP:
                # every line is taken to be of the old epoch, the worst case
                write_back_next = True
                record_next = True
            elif latched is not None:
                self.result[bank] = latched
                write_back_next = latched[NEWLY]

            # SRAM port, write-back first
            choice = None
            if not self.write_back[bank]:
                lookup_ready = bool(self.fifo[bank]) and self.landing_credit[bank] > 0
                sweep_ready = (self.sweep_active[bank] and not self.sweep_record[bank]
                               and latched is not SWEEP)
                lookup_waits = bool(self.fifo[bank]) or self.slot_count[bank] > 0
                if sweep_ready and (not lookup_waits or self.sweep_holdoff[bank] >= SWEEP_HOLDOFF):
                    choice = SWEEP
                elif lookup_ready:
                    choice = self.fifo[bank].popleft()
                    self.landing_credit[bank] -= 1
                    fifo_return_new[bank] = 1
                    self.lookups += 1
                if sweep_ready and choice is not SWEEP:
                    self.sweep_holdoff[bank] += 1

            if choice is SWEEP:
                self.sweep_holdoff[bank] = 0
                self.sweep_set[bank] += 1
                if self.sweep_set[bank] == SETS:
                    # restarted at once, so that a sweep is always running
                    self.sweep_set[bank] = 0
            self.read_latch[bank] = choice
            self.write_back[bank] = write_back_next
            self.sweep_record[bank] = record_next

        # bank arbiters move one slot each into the bank FIFO
        slot_return_new = [[0] * banks for _ in range(PORTS)]
        for bank in range(banks):
            if self.fifo_credit[bank] == 0 or self.slot_count[bank] == 0:
                continue
            slots = self.slot[bank]
            pointer = self.bank_pointer[bank]
            for offset in range(PORTS):
                port = (pointer + offset) % PORTS
                if slots[port] is not None:
                    break
            self.fifo[bank].append(slots[port])
            assert len(self.fifo[bank]) <= self.bank_fifo_depth
            slots[port] = None
            self.slot_count[bank] -= 1
            self.fifo_credit[bank] -= 1
            slot_return_new[port][bank] = 1
            self.bank_pointer[bank] = (port + 1) % PORTS

        # ingress send, decode and acceptance
        for port in range(PORTS):
            buffer = self.send_buffer[port]
            credit = self.slot_credit[port]
            chosen = None
            if buffer and credit[buffer[0][BANK]] > 0:
                chosen = 0
            elif (len(buffer) > 1 and buffer[1][BANK] != buffer[0][BANK]
                  and credit[buffer[1][BANK]] > 0):
                chosen = 1
            if chosen is not None:
                request = buffer.pop(chosen)
                bank = request[BANK]
                assert self.slot[bank][port] is None
                self.slot[bank][port] = request
                self.slot_count[bank] += 1
                credit[bank] -= 1

            fifo = self.input_fifo[port]
            if fifo and len(buffer) < SEND_ENTRIES:
                buffer.append(fifo.popleft())

            self.reserved[port] -= self.free_return[port]
            self.free_return[port] = free_new[port]
            if self.ready[port]:
                request = self.source(port, edge)
                if request is not None:
                    fifo.append(request)
                    self.reserved[port] += 1
                    assert len(fifo) <= INPUT_ENTRIES
                    assert self.reserved[port] <= ACK_ENTRIES
            self.ready[port] = len(fifo) < INPUT_ENTRIES and self.reserved[port] < ACK_ENTRIES

        # credit returns reach their counters
        for bank in range(banks):
            self.fifo_credit[bank] += self.fifo_return[bank]
            self.landing_credit[bank] += self.landing_return[bank]
            for port in range(PORTS):
                self.slot_credit[port][bank] += self.slot_return[port][bank]
        self.fifo_return = fifo_return_new
        self.landing_return = landing_return_new
        self.slot_return = slot_return_new

        self.edge += 1


def throughput(job):
    """Lookups per cycle with every port saturated."""
    banks, bank_fifo, landing_fifo, arbiters, newly_dirty, cycles, warmup, seed = job
    generator = random.Random(f"{seed}:{banks}:{bank_fifo}:{landing_fifo}:{arbiters}")

    def saturated(port, edge):
        line = generator.getrandbits(46)
        bank = locate(line, 0, banks)[0]
        return [port, bank, generator.random() < newly_dirty, edge]

    engine = Engine(banks, bank_fifo, landing_fifo, saturated, port_arbiters=arbiters)
    for _ in range(warmup):
        engine.step()
    start = engine.lookups
    for _ in range(cycles):
        engine.step()
    return (engine.lookups - start) / cycles


def latency(job):
    """Uncontended latency range over every port and bank, one lookup in flight."""
    banks, bank_fifo, landing_fifo, arbiters, sweep, seed = job
    generator = random.Random(f"{seed}:{banks}:latency:{sweep}")

    # One lookup at a time, spaced by a varying gap so that it meets the
    # sweep at every phase of its read and write-back.
    schedule = {}
    edge = 20
    for round_index in range(4):
        for port in range(PORTS):
            for bank in range(banks):
                newly = generator.random() < 0.5
                schedule[(port, edge)] = [port, bank, newly, edge]
                edge += 16 + (port + bank + round_index) % 5

    def scheduled(port, edge):
        return schedule.get((port, edge))

    engine = Engine(banks, bank_fifo, landing_fifo, scheduled,
                    port_arbiters=arbiters, sweep=sweep)
    while engine.edge < edge + 20:
        engine.step()
    if len(engine.latencies) != len(schedule):
        raise RuntimeError(f"{len(schedule) - len(engine.latencies)} lookups never acknowledged")
    values = [value for _, value in engine.latencies]
    return min(values), max(values)


def parse_pairs(text):
    if text == "none":
        return []
    pairs = []
    for item in text.split(","):
        bank_fifo, landing_fifo = item.split("/")
        pairs.append((int(bank_fifo), int(landing_fifo)))
    return pairs


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--banks", type=int, nargs="+", default=list(range(12, 17)))
    parser.add_argument("--bank-fifo", type=int, default=3)
    parser.add_argument("--landing-fifo", type=int, default=6)
    parser.add_argument("--port-arbiters", type=int, choices=(1, 2), default=2)
    parser.add_argument("--compare", default="2/2,3/2,2/6",
                        help="other bank FIFO/landing FIFO depths to print, or none")
    parser.add_argument("--newly-dirty", type=float, default=0.2)
    parser.add_argument("--cycles", type=int, default=20000)
    parser.add_argument("--warmup", type=int, default=500)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    options = parser.parse_args()

    checked = (options.bank_fifo, options.landing_fifo)
    pairs = [pair for pair in parse_pairs(options.compare) if pair != checked] + [checked]
    arbiters = options.port_arbiters
    rate_jobs = {(banks, pair): (banks, *pair, arbiters, options.newly_dirty, options.cycles,
                                 options.warmup, options.seed)
                 for banks in options.banks for pair in pairs}
    latency_jobs = {(banks, sweep): (banks, *checked, arbiters, sweep, options.seed)
                    for banks in options.banks for sweep in (False, True)}
    with multiprocessing.Pool(options.jobs) as pool:
        rates = dict(zip(rate_jobs, pool.map(throughput, rate_jobs.values())))
        latencies = dict(zip(latency_jobs, pool.map(latency, latency_jobs.values())))

    # throughput table
    print(f"lookups per cycle, {PORTS} ports saturated, uniform addresses, all hits, "
          f"{options.newly_dirty:.0%} newly dirty, {arbiters} arbiter(s) per port, "
          f"{options.cycles} cycles, seed {options.seed}")
    print("columns are bank FIFO/landing FIFO depths, the last one is checked")
    print("NUM_BANKS" + "".join(f"{f'{b}/{l}':>8}" for b, l in pairs))
    for banks in options.banks:
        print(f"{banks:>9}" + "".join(f"{rates[(banks, pair)]:>8.2f}" for pair in pairs))

    # latency table
    print()
    print("uncontended latency in cycles, acceptance edge to the edge that samples ack_valid")
    print(f"{'NUM_BANKS':>9}{'idle':>8}{'sweep':>8}")
    for banks in options.banks:
        idle = latencies[(banks, False)]
        swept = latencies[(banks, True)]
        print(f"{banks:>9}{f'{idle[0]}..{idle[1]}':>8}{f'{swept[0]}..{swept[1]}':>8}")

    # The sizing target is 10% over the required 6.0 at 16 banks, scaled
    # with the bank count as the requirement is.
    print()
    failures = 0
    for banks in options.banks:
        rate = rates[(banks, checked)]
        target = 6.6 * banks / 16
        verdict = "PASS" if rate >= target else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} NUM_BANKS {banks}, buffers {checked[0]}/{checked[1]}: "
              f"{rate:.2f} lookups per cycle, target {target:.2f}")

        idle = latencies[(banks, False)]
        swept = latencies[(banks, True)]
        verdict = "PASS" if idle == (8, 8) and swept[1] <= 9 else "FAIL"
        failures += verdict == "FAIL"
        print(f"{verdict} NUM_BANKS {banks}: latency {idle[1]} idle (must be 8), "
              f"{swept[1]} with a sweep step in the way (at most 9)")

    print(f"cycle model: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
