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
BANKS          = 8
CELL_WORDS     = 8
MAX_WORDS      = 35
RESERVE_CELLS  = 5
ALLOCS         = 2
SKID_WORDS     = 16
ACK_MODULUS    = 64
WINDOW         = 32
FTYPE_SIZED    = 5

CORE_NS        = 1.25
LANE_GBAUD     = 10.3125
LANES          = 4
PAYLOAD_GBPS   = LANES * LANE_GBAUD * 64 / 67
FIRST_WORD_CYCLES = 13
EGRESS_START_WORDS = 9
WORDS_PER_CYCLE = LANES * CORE_NS / (67 / LANE_GBAUD)

ACCEPTED, RETRIED, DROPPED = "accepted", "retried", "dropped"


def cells_for(words):
    return math.ceil(words / CELL_WORDS)


# --------------------------------------------------------------------------
# Header bound and the ingress cut
# --------------------------------------------------------------------------

def allowed_words(ftype, size):
    if ftype == FTYPE_SIZED and 1 <= size <= MAX_WORDS:
        return size
    return MAX_WORDS


def header_bound(ftype, size):
    """Cells reserved at admission for a packet with this header."""
    return cells_for(allowed_words(ftype, size))


def ingress_cut(packet):
    """Words sent to the top and the bad flag, after the size check."""
    allowed = allowed_words(packet.ftype, packet.size)
    if packet.words > allowed:
        return allowed, True
    return packet.words, packet.bad


# --------------------------------------------------------------------------
# Write slots and the free map
# --------------------------------------------------------------------------

def slot_bank(port, cycle):
    return (cycle + port) % BANKS


def word_bank(cell, word):
    return (cell + word) % BANKS


class FreeMap:
    """Free cells in eight groups by c mod 8, allocated in write slots.

    Each group serves from its lowest and highest free cell, which are one
    cycle behind the map, so a group that served last cycle gives its
    highest cell, and counts as empty when that is the cell it just gave.
    """

    def __init__(self):
        self.free = set(range(CELLS))
        self.lagged = set(self.free)
        self.served = {}
        self.returned = []

    def group_cell(self, group):
        cells = sorted(c for c in self.lagged if c % BANKS == group)
        if not cells:
            return None
        if group not in self.served:
            return cells[0]
        if cells[-1] == self.served[group]:
            return None
        return cells[-1]

    def cycle(self, cycle, ports):
        """Cells for the ports whose first word wants one in this cycle."""
        start = set(self.free)
        grants = {}
        served = {}
        for rank in range(PORTS):
            port = (cycle % PORTS + rank) % PORTS
            if port not in ports or len(grants) == ALLOCS:
                continue
            group = slot_bank(port, cycle)
            cell = self.group_cell(group)
            if cell is None:
                continue
            assert cell in self.free, f"cell {cell} allocated twice"
            self.free.discard(cell)
            grants[port] = cell
            served[group] = cell
        self.lagged = start
        self.served = served
        self.free.update(self.returned)
        self.returned = []
        return grants

    def give_back(self, cell):
        assert cell not in self.free, f"cell {cell} returned twice"
        self.returned.append(cell)


def write_cycles(port, start, arrivals):
    """Cycles in which a port writes the words of one cell.

    arrivals[w] is the first cycle in which word w stands in the skid. A
    word that misses its slot waits for the same bank eight cycles later.
    """
    cycles = []
    slot = start
    for word, ready in enumerate(arrivals):
        if word:
            slot = cycles[-1] + 1
        while slot < ready:
            slot += BANKS
        cycles.append(slot)
    return cycles


class Packet:
    def __init__(self, ident, dest_id, prio, words, bad=False,
                 ftype=0, size=0):
        self.ident = ident
        self.dest_id = dest_id
        self.prio = prio
        self.words = words
        self.bad = bad
        self.ftype = ftype
        self.size = size
        self.restart = False
        self.output = None
        self.bound = RESERVE_CELLS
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
        self.skid_retry = 12
        self.skid_max = 0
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
        self.skid = [0] * PORTS
        self.open = {}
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
        return self.admit_cycle([(port, packet)])[0]

    def admit_cycle(self, first_words):
        """Admission of the first words of one cycle, in port order.

        Each port's tests count the bounds of the first words of the ports
        below it, whatever their answers.
        """
        answers = []
        below = 0
        below_output = [0] * PORTS
        unreserved = self.unreserved()
        queued = list(self.queued_cells)
        for port, packet in sorted(first_words, key=lambda item: item[0]):
            output = self.regs.route[port][packet.dest_id]
            bound = header_bound(packet.ftype, packet.size)
            answers.append(self._admit_one(port, packet, output, bound,
                                           unreserved - below,
                                           queued, below_output))
            below += bound
            if output is not None:
                below_output[output] += bound
        return answers

    def _admit_one(self, port, packet, output, bound, room_left, queued,
                   below_output):
        if output is None:
            self.route_miss[port] += 1
            return ACCEPTED

        # drop after retry until the restart mark
        if self.dropping[port] and not packet.restart:
            return DROPPED
        self.dropping[port] = False

        prio = packet.prio
        room = room_left > self.regs.watermark[prio] + bound
        backlog = self.skid[port] < self.regs.skid_retry
        capped = (queued[output] + below_output[output]
                  < self.regs.out_cap[output][prio])
        if not (self.regs.enable and room and backlog and capped):
            self.dropping[port] = True
            return RETRIED

        packet.output = output
        packet.bound = bound
        packet.cells = 0
        self.reserved += bound
        self.queued_cells[output] += bound
        self.open[packet.ident] = packet
        self.queues[output][prio].append(packet)
        return ACCEPTED

    def take_cell(self, packet):
        """A cell for the packet's next word; False past its reservation."""
        if packet.cells == packet.bound:
            return False
        assert self.free > 0, "no free cell for a reserved packet"
        packet.cells += 1
        self.reserved -= 1
        self.free -= 1
        return True

    def receive(self, packet, words, bad):
        """The words that the ingress sends, then the packet's end.

        A word that would open a cell beyond the reservation is discarded,
        and the packet ends as bad with the words written.
        """
        written = 0
        for word in range(words):
            if word % CELL_WORDS == 0 and not self.take_cell(packet):
                bad = True
                break
            written += 1
        self.end(packet, written, bad)

    def end(self, packet, written, bad):
        unused = packet.bound - packet.cells
        self.reserved -= unused
        self.queued_cells[packet.output] -= unused
        packet.words = written
        packet.bad = bad
        del self.open[packet.ident]

    def skid_fill(self, port, words):
        self.skid[port] = words
        self.regs.skid_max = max(self.regs.skid_max, words)

    def return_cells(self, packet):
        self.free += packet.cells
        self.queued_cells[packet.output] -= packet.cells
        assert self.free <= CELLS, "cell returned twice"

    def idle(self):
        return (self.free == CELLS and self.reserved == 0 and not self.open
                and not any(any(q) for qs in self.queues for q in qs)
                and not any(e.outstanding or e.replay for e in self.egress))


# --------------------------------------------------------------------------
# Figures
# --------------------------------------------------------------------------

def packet_time_ns(payload_bytes):
    wire_bytes = payload_bytes + 8
    return wire_bytes * 8 / PAYLOAD_GBPS


def block_cycles():
    return 1 / WORDS_PER_CYCLE


# Cycles of a cell from admission to the admission count seeing it free,
# at line rate with no partner delay. The two partner rows were measured.
OWN_TIME_STAGES = [
    ("admission to crossbar register, one skid cycle", 1),
    ("crossbar register to egress input register", 9),
    ("egress buffer write", 1),
    ("start threshold, words after the first", None),
    ("transmission, start to end symbol", None),
    ("end symbol to partner end of packet", 19.5),
    ("partner acknowledgment to receive symbol register", 34.2),
    ("symbol to retire", 1),
    ("retire to ret_ pin register", 4),
    ("top boundary to admission count", 4),
]


def own_time_cycles(payload_bytes=72):
    blocks = (payload_bytes + 8) // 8
    total = 0.0
    for name, cycles in OWN_TIME_STAGES:
        if name.startswith("start threshold"):
            cycles = (EGRESS_START_WORDS - 1) / WORDS_PER_CYCLE
        elif name.startswith("transmission"):
            cycles = blocks * block_cycles()
        total += cycles
    return total


def own_time_ns(payload_bytes=72):
    return own_time_cycles(payload_bytes) * CORE_NS


def fill_rate(payload_bytes):
    """Cells per ns that eight ports at line rate allocate."""
    cells = cells_for(math.ceil(payload_bytes / 8))
    return PORTS * cells / packet_time_ns(payload_bytes)


def count_margin(payload_bytes, sigmas=3):
    """Cells for the steps of eight ports' counts about their means."""
    step = cells_for(math.ceil(payload_bytes / 8))
    deviation = step / math.sqrt(12)
    return math.ceil(sigmas * math.sqrt(PORTS) * deviation - 0.1)


def budget_terms(payload_bytes=72, prio=0, unused=0, registers=None):
    regs = registers or Registers()
    bound = cells_for(math.ceil(payload_bytes / 8))
    need = bound + 1
    margin = count_margin(payload_bytes)
    held = CELLS - regs.watermark[prio] - need - margin - unused
    return {"need": need, "margin": margin, "held": held,
            "fill": fill_rate(payload_bytes),
            "own": own_time_ns(payload_bytes)}


def partner_delay_for_line_rate(payload_bytes=72, prio=0, unused=0,
                                registers=None):
    """Partner delay d that solves
    256 = WM + (B + 1) + M + R_u + f x (T_own + d)."""
    terms = budget_terms(payload_bytes, prio, unused, registers)
    return terms["held"] / terms["fill"] - terms["own"]


def held_cells(partner_delay_ns, payload_bytes=72):
    return fill_rate(payload_bytes) * (own_time_ns(payload_bytes)
                                       + partner_delay_ns)


def figures():
    rows = []
    for size in (72, 144):
        rows.append((size, packet_time_ns(size), fill_rate(size),
                     own_time_ns(size), held_cells(120.0, size),
                     partner_delay_for_line_rate(size)))
    return rows


# --------------------------------------------------------------------------
# Self-test
# --------------------------------------------------------------------------

def forward(switch, port, packet):
    answer = switch.admit(port, packet)
    if answer == ACCEPTED and packet.output is not None:
        switch.receive(packet, *ingress_cut(packet))
    return answer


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
    check("low accepted", forward(switch, 0, low) == ACCEPTED)
    check("high accepted", forward(switch, 2, high) == ACCEPTED)
    check("two cells each", switch.free == CELLS - 4)
    check("unused reservation released", switch.reserved == 0)
    sent = switch.egress[1].transmit()
    check("high leaves first", sent[0] is high and sent[1] == 0)
    check("low second", switch.egress[1].transmit() == (low, 1))

    # retry of the low packet with the high one behind it, ackID reassigned
    switch.egress[1].accepted(0)
    check("accept returns cells", switch.free == CELLS - 2)
    more = Packet("more", 1, 3, 3)
    forward(switch, 0, more)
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
    check("watermark retries", forward(switch, 4, first) == RETRIED)
    check("later packet dropped", forward(switch, 4, behind) == DROPPED)
    regs.watermark[1] = 10
    again = Packet("first", 2, 1, 4)
    again.restart = True
    check("restart mark ends the drop", forward(switch, 4, again) == ACCEPTED)

    # output cap and route miss
    regs.out_cap[3][0] = 1
    check("cap admits", forward(switch, 5, Packet("a", 3, 0, 1)) == ACCEPTED)
    check("cap retries", forward(switch, 6, Packet("b", 3, 0, 1)) == RETRIED)
    before = switch.free
    check("route miss accepted",
          forward(switch, 7, Packet("m", 200, 0, 1)) == ACCEPTED)
    check("route miss takes no cell", switch.free == before)

    # not-accepted and link-response
    egress = switch.egress[2]
    egress.transmit()
    check("not-accepted asks link-request",
          egress.not_accepted(0) == "link-request")
    egress.link_response(0)
    check("retransmit from response", egress.transmit()[1] == 0)

    # write slots and the cell stripe
    check("port 3 writes bank 5 in cycle 10", slot_bank(3, 10) == 5)
    check("word 7 of cell 12 in bank 3", word_bank(12, 7) == 3)
    cycles = write_cycles(2, 6, [6, 7, 8, 12, 12, 12, 12, 12])
    check("missed slot waits eight cycles",
          cycles == [6, 7, 8, 17, 18, 19, 20, 21])
    check("every word in its slot bank",
          all(slot_bank(2, cycle) == word_bank(slot_bank(2, 6), word)
              for word, cycle in enumerate(cycles)))

    # allocation: eight first words in one cycle, two a cycle, by rank
    free_map = FreeMap()
    waiting = set(range(PORTS))
    served_at = {}
    cycle = 5
    while waiting and cycle < 21:
        grants = free_map.cycle(cycle, waiting)
        for port, cell in grants.items():
            check(f"port {port} cell in its slot group",
                  cell % BANKS == slot_bank(port, cycle))
            served_at[port] = cycle
        waiting -= set(grants)
        cycle += 1
    check("eight first words served within four cycles",
          max(served_at.values()) == 8)
    check("ranked from port t mod 8", served_at[5] == 5 and served_at[6] == 5)

    # an empty group defers the cell to the next slot; no cell twice
    free_map = FreeMap()
    free_map.free = {9, 17}
    free_map.lagged = set(free_map.free)
    check("empty group waits", free_map.cycle(0, {0}) == {})
    check("next slot serves the lowest", free_map.cycle(1, {0}) == {0: 9})
    check("then the highest", free_map.cycle(2, {7}) == {7: 17})
    free_map = FreeMap()
    free_map.free = {9}
    free_map.lagged = set(free_map.free)
    free_map.cycle(1, {0})
    check("just-taken cell counts empty", free_map.cycle(2, {7}) == {})

    # header bound, ingress cut and the reservation
    check("ftype 5 size 9 bounds 2 cells", header_bound(5, 9) == 2)
    check("size 0 bounds 5 cells", header_bound(5, 0) == RESERVE_CELLS)
    check("other ftype bounds 5 cells", header_bound(2, 3) == RESERVE_CELLS)
    long_packet = Packet("long", 4, 3, 14, ftype=5, size=9)
    check("ingress ends at its size", ingress_cut(long_packet) == (9, True))
    check("ends at word 36", ingress_cut(Packet("x", 4, 3, 40)) == (35, True))
    free_before = switch.free
    forward(switch, 1, long_packet)
    check("cut packet holds its bound",
          long_packet.cells == 2 and switch.free == free_before - 2
          and long_packet.bad)
    overrun = Packet("overrun", 4, 3, 14, ftype=5, size=8)
    switch.admit(3, overrun)
    switch.receive(overrun, 14, False)
    check("top takes no cell past the bound",
          overrun.cells == 1 and overrun.words == 8 and overrun.bad)
    check("nothing reserved after the ends", switch.reserved == 0)

    # admission counts the bounds of lower ports in the same cycle
    tight = Switch(regs)
    tight.free = regs.watermark[3] + 4
    pair = [(1, Packet("p1", 5, 3, 9, ftype=5, size=9)),
            (6, Packet("p6", 5, 3, 9, ftype=5, size=9))]
    check("second first word sees the first's bound",
          tight.admit_cycle(pair) == [ACCEPTED, RETRIED])

    # skid threshold and highest fill
    skid_switch = Switch(Registers())
    for port in range(PORTS):
        skid_switch.regs.set_route(port, 0, 0)
    skid_switch.skid_fill(2, 12)
    skid_switch.skid_fill(3, 4)
    check("skid at threshold retries",
          skid_switch.admit(2, Packet("s", 0, 3, 1)) == RETRIED)
    check("SKID_MAX keeps the highest fill", skid_switch.regs.skid_max == 12)

    # the buffer budget
    check(f"own time {own_time_cycles():.1f} cycles",
          abs(own_time_cycles() - 97.1) < 0.05)
    check(f"held cells at 120 ns {held_cells(120.0):.1f}",
          abs(held_cells(120.0) - 237.8) < 0.05)
    delay = partner_delay_for_line_rate(72)
    expected = 100.0 if wrong else 115.1
    check(f"partner delay for line rate {delay:.2f} ns",
          abs(delay - expected) < 0.1)
    check("unbounded headers lower it to about 93 ns",
          abs(partner_delay_for_line_rate(72, unused=22) - 93) < 1.0)

    for name in failures:
        print(f"FAIL {name}")
    print(f"self-test: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--wrong", action="store_true",
                        help="check against a wrong partner delay")
    parser.add_argument("--figures", action="store_true")
    args = parser.parse_args()
    if args.figures:
        print("bytes  packet ns  cells/ns  own ns  held at 120 ns  delay ns")
        for size, packet, fill, own, held, delay in figures():
            print(f"{size:5d}  {packet:9.2f}  {fill:8.3f}  {own:6.1f}"
                  f"  {held:14.1f}  {delay:8.1f}")
    if args.self_test:
        return 0 if self_test(args.wrong) else 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
