import random
from collections import deque
from dataclasses import dataclass, field

from cell import crc_good, input_of, make_cell, output_of, tag_of
from mru_model import LINKS, RX_CREDITS, TX_CREDIT_MAX, LinkInput


@dataclass
class Offer:
    cell: int
    valid: int
    tag: int
    not_before: int = 0
    without_credit: bool = False


@dataclass
class CellRecord:
    tag: int
    source: int
    cell_class: int
    fanout: int
    name: str = ""
    rx_clock: int = None
    copies: dict = field(default_factory=dict)


class LinkLayer:
    def __init__(self, number):
        self.number = number
        self.offers = deque()
        self.tx_enabled = True
        self.received = []
        self.credit_log = []
        self.reset()

    def reset(self):
        self.rx_credits = [RX_CREDITS, RX_CREDITS]
        self.tx_given = 0

    def drive(self, clock):
        valid = 0
        data = 0
        sent = None
        if self.offers and self.offers[0].not_before <= clock:
            offer = self.offers[0]
            one_hot = offer.valid in (1, 2)
            cell_class = offer.valid >> 1
            has_credit = one_hot and self.rx_credits[cell_class] > 0
            if not one_hot or has_credit or offer.without_credit:
                self.offers.popleft()
                if has_credit:
                    self.rx_credits[cell_class] -= 1
                valid = offer.valid
                data = offer.cell
                sent = offer
        tx_credit = int(self.tx_enabled and self.tx_given < TX_CREDIT_MAX)
        self.tx_given += tx_credit
        return LinkInput(valid, data, tx_credit), sent

    def observe(self, clock, output):
        if output.tx_valid:
            self.tx_given -= 1
            self.received.append((clock, output.tx_data))
        for cell_class in range(2):
            if output.rx_credit >> cell_class & 1:
                self.rx_credits[cell_class] += 1
                self.credit_log.append((clock, cell_class))


class Bench:
    def __init__(self, mru, seed=1):
        self.mru = mru
        self.random = random.Random(seed)
        self.links = [LinkLayer(n) for n in range(LINKS)]
        self.records = {}
        self.next_tag = 1
        self.errors = []

    def offer(self, link, group, cell_class, not_before=0, name="", valid=None,
              corrupt=False, header_class=None, without_credit=False):
        tag = self.next_tag
        self.next_tag += 1
        header = cell_class if header_class is None else header_class
        cell = make_cell(group, header, tag, self.random.getrandbits(160))
        if corrupt:
            cell ^= 1 << 100
        if valid is None:
            valid = 1 << cell_class
        fanout = self.mru.group_table[group]
        self.records[tag] = CellRecord(tag, link, cell_class, fanout, name or str(tag))
        self.links[link].offers.append(Offer(cell, valid, tag, not_before, without_credit))
        return tag

    def step(self, core_reset=False, cell_reset=False):
        clock = self.mru.clock
        inputs = []
        for link in self.links:
            signal, sent = link.drive(clock)
            if cell_reset and sent is not None:
                raise AssertionError("link layer sent during a cell reset")
            if sent is not None:
                self.records[sent.tag].rx_clock = clock
            inputs.append(signal)
        outputs = self.mru.step(inputs, core_reset=core_reset, cell_reset=cell_reset)
        for n, (link, output) in enumerate(zip(self.links, outputs)):
            link.observe(clock, output)
            if output.tx_valid:
                self._check_copy(clock, n, output.tx_data)
        return outputs

    def run(self, clocks, **resets):
        for _ in range(clocks):
            self.step(**resets)

    def _check_copy(self, clock, output, cell):
        record = self.records.get(tag_of(cell))
        if record is None:
            self.errors.append(f"clock {clock}: unknown copy on output {output}")
            return
        if not crc_good(cell) or output_of(cell) != output or input_of(cell) != record.source:
            self.errors.append(f"clock {clock}: bad header or CRC on output {output}")
        if output in record.copies:
            self.errors.append(f"clock {clock}: second copy of {record.name} on output {output}")
        if not record.fanout >> output & 1:
            self.errors.append(f"clock {clock}: copy of {record.name} outside its fanout")
        record.copies[output] = clock

    def order_errors(self):
        faults = []
        for output, link in enumerate(self.links):
            last = {}
            for clock, cell in link.received:
                record = self.records[tag_of(cell)]
                key = (record.source, record.cell_class)
                if key in last and last[key] > record.rx_clock:
                    faults.append(f"output {output}: {record.name} overtook an older cell")
                last[key] = record.rx_clock
        return faults
