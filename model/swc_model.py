#!/usr/bin/env python3
# ==========================================================================
# swc_model.py
# Packet-level reference model of the switch core
# ==========================================================================

import argparse
import math
import sys
from collections import deque

# --------------------------------------------------------------------------
# Constants
# --------------------------------------------------------------------------

PORTS          = 8
PRIORITIES     = 4
CELLS          = 256
CELL_WORDS     = 8
MAX_WORDS      = 35
RESERVE_CELLS  = 5
ACK_MODULUS    = 64
WINDOW         = 32

CORE_NS        = 1.25
LANE_GBAUD     = 10.3125
LANES          = 4
PAYLOAD_GBPS   = LANES * LANE_GBAUD * 64 / 67
FIRST_WORD_CYCLES = 13
EGRESS_START_WORDS = 8

ACCEPTED, RETRIED, DROPPED = "accepted", "retried", "dropped"


def cells_for(words):
    return math.ceil(words / CELL_WORDS)


class Packet:
    def __init__(self, ident, dest_id, prio, words, bad=False):
        self.ident = ident
        self.dest_id = dest_id
        self.prio = prio
        self.words = words
        self.bad = bad
        self.restart = False
        self.output = None
        self.cells = 0

    def __repr__(self):
        return f"Packet({self.ident}, prio {self.prio}, {self.words} words)"


# --------------------------------------------------------------------------
# Configuration registers
# --------------------------------------------------------------------------

class Registers:
    def __init__(self):
        self.enable = True
        self.watermark = [15, 10, 5, 0]
        self.stage_retry = 8
        self.out_cap = [[96 + 10 * p for p in range(PRIORITIES)]
                        for _ in range(PORTS)]
        self.route = [[None] * 256 for _ in range(PORTS)]

    def set_route(self, port, dest_id, output):
        self.route[port][dest_id] = output


# --------------------------------------------------------------------------
# Egress outstanding table and replay
# --------------------------------------------------------------------------

class Egress:
    def __init__(self, switch, output):
        self.switch = switch
        self.output = output
        self.next_ack = 0
        self.outstanding = deque()
        self.replay = []
        self.mode = "run"
        self.sent = []

    def paused(self):
        if not self.replay:
            return set()
        top = max(packet.prio for packet in self.replay)
        return set(range(top + 1))

    def candidates(self):
        # A queued packet above every paused priority goes ahead of replays.
        paused = self.paused()
        queued = None
        for prio in reversed(range(PRIORITIES)):
            if prio not in paused and self.switch.queues[self.output][prio]:
                queued = self.switch.queues[self.output][prio][0]
                break
        replay = None
        if self.replay:
            replay = sorted(self.replay, key=lambda p: (-p.prio, p.order))[0]
        if queued is not None and (replay is None or queued.prio > replay.prio):
            return queued, False
        if replay is not None:
            return replay, True
        return None, False

    def transmit(self):
        """Send the next packet on the link; returns (packet, ackID) or None."""
        if self.mode != "run" or len(self.outstanding) >= WINDOW:
            return None
        packet, is_replay = self.candidates()
        if packet is None:
            return None
        if is_replay:
            self.replay.remove(packet)
        else:
            self.switch.queues[self.output][packet.prio].popleft()
            if packet.bad:
                self.switch.return_cells(packet)
                return self.transmit()
            packet.order = self.switch.next_order()
        ack = self.next_ack
        self.next_ack = (self.next_ack + 1) % ACK_MODULUS
        self.outstanding.append((ack, packet))
        self.sent.append((ack, packet.ident))
        return packet, ack

    def _position(self, ack):
        for index, (held, _) in enumerate(self.outstanding):
            if held == ack:
                return index
        raise AssertionError(f"answer for ackID {ack} that is not outstanding")

    def _retire_before(self, index):
        for _ in range(index):
            _, packet = self.outstanding.popleft()
            self.switch.return_cells(packet)
            self.switch.delivered.append(packet.ident)

    def _replay_rest(self, ack):
        for _, packet in self.outstanding:
            self.replay.append(packet)
        self.outstanding.clear()
        self.next_ack = ack

    def accepted(self, ack):
        assert self.mode == "run", "packet-accepted during recovery"
        self._retire_before(self._position(ack) + 1)

    def retried(self, ack):
        assert self.mode == "run", "packet-retry during recovery"
        self._retire_before(self._position(ack))
        self._replay_rest(ack)
        return "restart-from-retry"

    def not_accepted(self, ack):
        assert self.mode != "wait", "packet-not-accepted while awaiting response"
        self.mode = "wait"
        return "link-request"

    def link_response(self, expected):
        assert self.mode == "wait", "link-response not awaited"
        index = 0
        for held, _ in self.outstanding:
            if held == expected:
                break
            index += 1
        self._retire_before(index)
        self._replay_rest(expected)
        self.mode = "run"


# --------------------------------------------------------------------------
# Switch: admission, queues and cell accounting
# --------------------------------------------------------------------------

class Switch:
    def __init__(self, registers=None):
        self.regs = registers or Registers()
        self.free = CELLS
        self.reserved = 0
        self.queued_cells = [0] * PORTS
        self.queues = [[deque() for _ in range(PRIORITIES)]
                       for _ in range(PORTS)]
        self.dropping = [False] * PORTS
        self.staging = [0] * PORTS
        self.route_miss = [0] * PORTS
        self.egress = [Egress(self, output) for output in range(PORTS)]
        self.delivered = []
        self._order = 0

    def next_order(self):
        self._order += 1
        return self._order

    def unreserved(self):
        return self.free - self.reserved

    def admit(self, port, packet):
        """Admission at the first word, and the packet end; returns the answer."""
        output = self.regs.route[port][packet.dest_id]
        if output is None:
            self.route_miss[port] += 1
            return ACCEPTED

        # drop after retry until the restart mark
        if self.dropping[port] and not packet.restart:
            return DROPPED
        self.dropping[port] = False

        prio = packet.prio
        room = self.unreserved() > self.regs.watermark[prio] + RESERVE_CELLS
        backlog = self.staging[port] < self.regs.stage_retry
        capped = (self.queued_cells[output]
                  < self.regs.out_cap[output][prio])
        if not (self.regs.enable and room and backlog and capped):
            self.dropping[port] = True
            return RETRIED

        # reserve, then settle the unused cells at the end
        assert packet.words <= MAX_WORDS, "over-long packet reached the top"
        packet.output = output
        packet.cells = cells_for(packet.words)
        self.reserved += RESERVE_CELLS
        self.queued_cells[output] += RESERVE_CELLS
        self.reserved -= RESERVE_CELLS
        self.queued_cells[output] -= RESERVE_CELLS - packet.cells
        self.free -= packet.cells
        self.queues[output][prio].append(packet)
        return ACCEPTED

    def return_cells(self, packet):
        self.free += packet.cells
        self.queued_cells[packet.output] -= packet.cells
        assert self.free <= CELLS, "cell returned twice"

    def idle(self):
        return (self.free == CELLS and self.reserved == 0
                and not any(any(q) for qs in self.queues for q in qs)
                and not any(e.outstanding or e.replay for e in self.egress))


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

def packet_time_ns(payload_bytes):
    wire_bytes = payload_bytes + 8
    return wire_bytes * 8 / PAYLOAD_GBPS


def own_time_ns(payload_bytes):
    """Allocation of the first cell to the last word leaving the egress."""
    word_ns = packet_time_ns(payload_bytes) / ((payload_bytes + 8) / 8)
    latency = FIRST_WORD_CYCLES * CORE_NS
    start = EGRESS_START_WORDS * word_ns
    return latency + start + packet_time_ns(payload_bytes)


def held_packets_per_port(payload_bytes, prio=0, registers=None):
    """Completed packets each port may hold with every port loaded.

    A packet is admitted while the free cells, less the reservations of the
    other seven ports' open packets, exceed the watermark plus 5.
    """
    regs = registers or Registers()
    cells = cells_for(math.ceil(payload_bytes / 8))
    margin = regs.watermark[prio] + RESERVE_CELLS
    open_others = (PORTS - 1) * RESERVE_CELLS
    per_port = (CELLS - open_others - margin - 1) // PORTS
    return per_port // cells


def line_rate_round_trip_ns(payload_bytes, prio=0):
    packets = held_packets_per_port(payload_bytes, prio)
    return packets * packet_time_ns(payload_bytes) - own_time_ns(payload_bytes)


def figures():
    rows = []
    for size in (72, 144):
        rows.append((size, packet_time_ns(size), own_time_ns(size),
                     held_packets_per_port(size),
                     line_rate_round_trip_ns(size)))
    return rows


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

def self_test(wrong=False):
    failures = []

    def check(name, condition):
        if not condition:
            failures.append(name)

    regs = Registers()
    for port in range(PORTS):
        for dest in range(8):
            regs.set_route(port, dest, dest)
    switch = Switch(regs)

    # admission and strict priority
    low = Packet("low", 1, 0, 9)
    high = Packet("high", 1, 3, 9)
    check("low accepted", switch.admit(0, low) == ACCEPTED)
    check("high accepted", switch.admit(2, high) == ACCEPTED)
    check("two cells each", switch.free == CELLS - 4)
    sent = switch.egress[1].transmit()
    check("high leaves first", sent[0] is high and sent[1] == 0)
    check("low second", switch.egress[1].transmit() == (low, 1))

    # retry of the low packet with the high one behind it, ackID reassigned
    switch.egress[1].accepted(0)
    check("accept returns cells", switch.free == CELLS - 2)
    more = Packet("more", 1, 3, 3)
    switch.admit(0, more)
    check("new high ahead of low replay",
          switch.egress[1].retried(1) == "restart-from-retry"
          and switch.egress[1].transmit() == (more, 1))
    check("replay takes next ackID", switch.egress[1].transmit() == (low, 2))
    switch.egress[1].accepted(2)
    check("delivered once in order",
          switch.delivered == ["high", "more", "low"])
    check("idle after traffic", switch.idle())

    # drop after retry until the restart mark
    regs.watermark[1] = CELLS
    first = Packet("first", 2, 1, 4)
    behind = Packet("behind", 2, 2, 4)
    check("watermark retries", switch.admit(4, first) == RETRIED)
    check("later packet dropped", switch.admit(4, behind) == DROPPED)
    regs.watermark[1] = 10
    again = Packet("first", 2, 1, 4)
    again.restart = True
    check("restart mark ends the drop", switch.admit(4, again) == ACCEPTED)

    # output cap and route miss
    regs.out_cap[3][0] = 1
    check("cap admits", switch.admit(5, Packet("a", 3, 0, 1)) == ACCEPTED)
    check("cap retries", switch.admit(6, Packet("b", 3, 0, 1)) == RETRIED)
    before = switch.free
    check("route miss accepted", switch.admit(7, Packet("m", 200, 0, 1)) == ACCEPTED)
    check("route miss takes no cell", switch.free == before)

    # not-accepted and link-response
    egress = switch.egress[2]
    egress.transmit()
    check("not-accepted asks link-request", egress.not_accepted(0) == "link-request")
    egress.link_response(0)
    check("retransmit from response", egress.transmit()[1] == 0)

    # the buffer round trip at 72-byte packets
    round_trip = line_rate_round_trip_ns(72)
    expected = 100.0 if wrong else 149.0
    check(f"round trip {round_trip:.1f} ns", abs(round_trip - expected) < 1.0)

    for name in failures:
        print(f"FAIL {name}")
    print(f"self-test: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong", action="store_true",
                        help="check against a wrong round trip")
    parser.add_argument("--figures", action="store_true")
    args = parser.parse_args()
    if args.figures:
        print("bytes  packet ns  own ns  held  round trip ns")
        for size, packet, own, held, trip in figures():
            print(f"{size:5d}  {packet:9.2f}  {own:6.2f}  {held:4d}  {trip:13.1f}")
    if args.self_test:
        return 0 if self_test(args.wrong) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
