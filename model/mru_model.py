import sys
from collections import namedtuple
from dataclasses import dataclass, field

from cell import class_of, crc_good, group_of, rewrite

LINKS = 8
CLASSES = 2
CANDIDATES = LINKS * CLASSES
QUEUE_SLOTS = 16
RX_CREDITS = 16
TX_CREDIT_MAX = 15
SLOT_MODULUS = 4096
AGED_THRESHOLD = 2048
MAX_AGE_SHIFT = 8
MAX_WEIGHT = 7
GROUPS = 1024

# pipeline offsets in cell clocks
GRANT_TO_LANDING = 2
GRANT_TO_DEPARTURE = 4
DROP_TO_CREDIT = 1
DEQUEUE_TO_CREDIT = 2

# a staging credit returns once its copy is reserved and among the first
# two in staging, so it will leave within two clk_cell edges
RETURN_WINDOW = 2

LinkInput = namedtuple("LinkInput", "rx_valid rx_data tx_credit", defaults=(0, 0, 0))
LinkOutput = namedtuple("LinkOutput", "tx_valid tx_data rx_credit")
IDLE = LinkInput()


@dataclass
class Descriptor:
    cell: int
    source: int
    cell_class: int
    fanout: int
    residue: int
    arrival: int
    commit_slot: int
    rx_clock: int
    aged: bool = False


@dataclass
class Copy:
    cell: int
    output: int
    source: int
    cell_class: int
    grant_slot: int
    rx_clock: int
    reserved: bool = False
    returned: bool = False


@dataclass
class ClassQueue:
    entries: list = field(default_factory=lambda: [None] * QUEUE_SLOTS)
    head: int = 0
    count: int = 0

    def full(self):
        return self.count == QUEUE_SLOTS

    def push(self, descriptor):
        self.entries[(self.head + self.count) % QUEUE_SLOTS] = descriptor
        self.count += 1

    def front(self):
        return self.entries[self.head] if self.count else None

    def pop(self):
        self.entries[self.head] = None
        self.head = (self.head + 1) % QUEUE_SLOTS
        self.count -= 1


@dataclass
class LinkErrors:
    crc: int = 0
    cell_class: int = 0
    full: int = 0

    def word(self):
        return self.full << 24 | self.cell_class << 16 | self.crc


class Mru:
    def __init__(self, egress_depth=3, credit_loop=3, second_iteration_rule=True, aged_mark=True):
        if not 1 <= egress_depth <= 4:
            raise ValueError("egress depth outside 1 to 4")
        if credit_loop < 3:
            raise ValueError("credit loop below the pipeline's 3 slots")
        self.egress_depth = egress_depth
        self.credit_loop = credit_loop
        self.second_iteration_rule = second_iteration_rule
        self.aged_mark = aged_mark
        self.group_table = [0] * GROUPS
        self.age_shift = [4, 4]
        self.clock = 0
        self.trace = None
        self.link_errors = [LinkErrors() for _ in range(LINKS)]
        self.slot = 0
        self._reset_credit_state()
        self._reset_data_path()

    # configuration
    def write_group(self, group, fanout):
        self.group_table[group] = fanout & 0xFF

    def set_age_shift(self, cell_class, value):
        self.age_shift[cell_class] = min(value & 0xF, MAX_AGE_SHIFT)

    def config_reset(self):
        self.age_shift = [4, 4]

    def clear_counters(self):
        self.link_errors = [LinkErrors() for _ in range(LINKS)]

    # reset state
    def _reset_credit_state(self):
        self.rx_register = [IDLE] * LINKS
        self.tx_count = [0] * LINKS
        self.outstanding = [[0] * CLASSES for _ in range(LINKS)]
        self.owed = [[0] * CLASSES for _ in range(LINKS)]

    def _reset_data_path(self):
        self.queues = [[ClassQueue() for _ in range(CLASSES)] for _ in range(LINKS)]
        self.commit_pending = []
        self.owed_due = {}
        self.crossbar = {}
        self.staging = [[] for _ in range(LINKS)]
        self.departed = [[] for _ in range(LINKS)]
        self.reservations = [0] * LINKS
        self.staging_credits = [self.egress_depth] * LINKS
        self.pointer = [0] * LINKS
        self.class_bit = [0] * LINKS
        self.matches = []

    def _hold_owed(self):
        for link in range(LINKS):
            self.owed[link] = list(self.outstanding[link])

    def divider_reset(self):
        self._reset_data_path()
        self.rx_register = [IDLE] * LINKS
        self._hold_owed()

    # one cell clock
    def step(self, inputs, core_reset=False, cell_reset=False):
        t = self.clock
        self.matches = []

        if cell_reset:
            self._reset_credit_state()
            self._reset_data_path()
            self.clock += 1
            return [LinkOutput(0, 0, 0)] * LINKS

        # cells offered during a core reset never reach the rx register, but
        # they are counted, so their credits come back with the others
        if core_reset:
            self._reset_data_path()
            self.slot = 0
            self.link_errors = [LinkErrors() for _ in range(LINKS)]
            self._sample(inputs)
            self.rx_register = [IDLE] * LINKS
            self._hold_owed()
            self.clock += 1
            return [LinkOutput(0, 0, 0)] * LINKS

        tx = self._egress_edge(t)
        rx_credit = self._return_rx_credits(t)
        returned = self._egress_slot(t)

        self._commit(t)
        self._ingress(t)
        self._schedule(t)
        self._dequeue(t)
        for output in range(LINKS):
            self.staging_credits[output] += returned[output]
        self._walk()

        self._sample(inputs)
        self.slot = (self.slot + 1) % SLOT_MODULUS
        self.clock += 1
        return [LinkOutput(int(tx[n] is not None), tx[n] or 0, rx_credit[n]) for n in range(LINKS)]

    def _sample(self, inputs):
        for link, signal in enumerate(inputs):
            valid = signal.rx_valid & 3
            # a cell sent without a credit is not counted, so a reset never
            # returns more than the link layer can hold
            if valid in (1, 2):
                cell_class = valid >> 1
                if self.outstanding[link][cell_class] < RX_CREDITS:
                    self.outstanding[link][cell_class] += 1
            self.rx_register[link] = signal
            self.tx_count[link] = min(self.tx_count[link] + (signal.tx_credit & 1), TX_CREDIT_MAX)

    # rx credits
    def _owe(self, due, link, cell_class):
        self.owed_due.setdefault(due, []).append((link, cell_class))

    def _return_rx_credits(self, t):
        for link, cell_class in self.owed_due.pop(t, []):
            self.owed[link][cell_class] += 1
        result = [0] * LINKS
        for link in range(LINKS):
            for cell_class in range(CLASSES):
                if self.owed[link][cell_class]:
                    self.owed[link][cell_class] -= 1
                    self.outstanding[link][cell_class] -= 1
                    result[link] |= 1 << cell_class
        return result

    # ingress
    def _ingress(self, t):
        for link, signal in enumerate(self.rx_register):
            valid = signal.rx_valid & 3
            if not valid:
                continue
            errors = self.link_errors[link]
            cell = signal.rx_data
            cell_class = valid >> 1 if valid != 3 else None
            if not crc_good(cell):
                errors.crc = min(errors.crc + 1, 0xFFFF)
                verdict = "crc"
            elif cell_class is None or class_of(cell) != cell_class:
                errors.cell_class = min(errors.cell_class + 1, 0xFF)
                verdict = "class"
            elif not self.group_table[group_of(cell)]:
                verdict = "fanout"
            else:
                verdict = "keep"
            if verdict != "keep":
                if cell_class is not None:
                    self._owe(t + DROP_TO_CREDIT, link, cell_class)
                self._note(t, link, "drop " + verdict, None)
                continue
            fanout = self.group_table[group_of(cell)]
            self.commit_pending.append(Descriptor(cell, link, cell_class, fanout, fanout, 0, 0, t - 1))
        self.rx_register = [IDLE] * LINKS

    def _commit(self, t):
        for descriptor in self.commit_pending:
            queue = self.queues[descriptor.source][descriptor.cell_class]
            if queue.full():
                errors = self.link_errors[descriptor.source]
                errors.full = min(errors.full + 1, 0xFF)
                self._note(t, descriptor.source, "drop full", None)
                continue
            descriptor.arrival = self.slot
            descriptor.commit_slot = t
            queue.push(descriptor)
        self.commit_pending = []

    # scheduler
    def weight(self, descriptor):
        if descriptor.aged:
            return MAX_WEIGHT
        age = (self.slot - descriptor.arrival) % SLOT_MODULUS
        return min(MAX_WEIGHT, age >> self.age_shift[descriptor.cell_class])

    def heads(self, t):
        result = {}
        for source in range(LINKS):
            for cell_class in range(CLASSES):
                descriptor = self.queues[source][cell_class].front()
                if descriptor is not None and descriptor.commit_slot < t:
                    result[2 * source + cell_class] = descriptor
        return result

    def _pick(self, output, candidates, weights):
        best = max(weights[x] for x in candidates)
        tied = [x for x in candidates if weights[x] == best]
        return min(tied, key=lambda x: (x - self.pointer[output]) % CANDIDATES)

    def _accept_class(self, source, offered, weights):
        if len(offered) == 1:
            return next(iter(offered))
        low = weights[2 * source]
        high = weights[2 * source + 1]
        if low != high:
            return int(high > low)
        return self.class_bit[source]

    def _schedule(self, t):
        heads = self.heads(t)
        weights = {x: self.weight(d) for x, d in heads.items()}
        matched = {}
        chosen = {}

        for iteration in (1, 2):
            grants = {}
            for output in range(LINKS):
                if output in matched or not self.staging_credits[output]:
                    continue
                candidates = []
                for x, descriptor in heads.items():
                    if not descriptor.residue >> output & 1:
                        continue
                    source, cell_class = divmod(x, 2)
                    restricted = iteration == 2 and self.second_iteration_rule
                    if restricted and source in chosen and chosen[source] != cell_class:
                        continue
                    candidates.append(x)
                if candidates:
                    x = self._pick(output, candidates, weights)
                    source, cell_class = divmod(x, 2)
                    grants.setdefault(source, {}).setdefault(cell_class, []).append(output)
                    self.matches.append((iteration, "grant", output, x))

            for source, offered in grants.items():
                if source in chosen:
                    cell_class = chosen[source]
                else:
                    cell_class = self._accept_class(source, offered, weights)
                    chosen[source] = cell_class
                    if iteration == 1:
                        self.class_bit[source] = 1 - cell_class
                x = 2 * source + cell_class
                for output in offered.get(cell_class, []):
                    matched[output] = x
                    self.matches.append((iteration, "accept", output, x))
                    if iteration == 1:
                        self.pointer[output] = (x + 1) % CANDIDATES

        for output, x in matched.items():
            descriptor = heads[x]
            descriptor.residue &= ~(1 << output)
            self.staging_credits[output] -= 1
            copy = Copy(rewrite(descriptor.cell, output, descriptor.source), output,
                        descriptor.source, descriptor.cell_class, t, descriptor.rx_clock)
            self.crossbar.setdefault(t + GRANT_TO_LANDING, []).append(copy)
            self._note(t, output, "grant", copy)

    def _dequeue(self, t):
        for source in range(LINKS):
            for cell_class in range(CLASSES):
                queue = self.queues[source][cell_class]
                descriptor = queue.front()
                if descriptor is not None and descriptor.commit_slot < t and not descriptor.residue:
                    queue.pop()
                    self._owe(t + DEQUEUE_TO_CREDIT, source, cell_class)

    def _walk(self):
        if not self.aged_mark:
            return
        entry = self.slot % (CLASSES * QUEUE_SLOTS)
        cell_class, index = divmod(entry, QUEUE_SLOTS)
        for source in range(LINKS):
            descriptor = self.queues[source][cell_class].entries[index]
            if descriptor is not None and (self.slot - descriptor.arrival) % SLOT_MODULUS >= AGED_THRESHOLD:
                descriptor.aged = True

    # egress
    def _egress_edge(self, t):
        sent = [None] * LINKS
        for output in range(LINKS):
            staging = self.staging[output]
            if staging and staging[0].reserved and staging[0].grant_slot + GRANT_TO_DEPARTURE <= t:
                copy = staging.pop(0)
                self.tx_count[output] -= 1
                self.reservations[output] -= 1
                sent[output] = copy.cell
                if not copy.returned:
                    self.departed[output].append(copy)
                self._note(t, output, "depart", copy)
        return sent

    def _egress_slot(self, t):
        result = [0] * LINKS
        for copy in self.crossbar.pop(t, []):
            staging = self.staging[copy.output]
            staging.append(copy)
            if len(staging) > self.egress_depth:
                raise AssertionError(f"staging overflow on output {copy.output} in slot {t}")
            self._note(t, copy.output, "land", copy)

        for output in range(LINKS):
            for copy in self.staging[output]:
                if not copy.reserved and self.tx_count[output] > self.reservations[output]:
                    copy.reserved = True
                    self.reservations[output] += 1
                    self._note(t, output, "reserve", copy)

            # a loop longer than the pipeline's holds each return until slot
            # S + L - 1, which stands for a longer registered return path
            returned = 0
            certain = [c for c in self.staging[output][:RETURN_WINDOW] if c.reserved]
            for copy in self.departed[output] + certain:
                if not copy.returned and t >= copy.grant_slot + self.credit_loop - 1:
                    copy.returned = True
                    returned += 1
                    self._note(t, output, "return", copy)
            self.departed[output] = [c for c in self.departed[output] if not c.returned]
            result[output] = returned
        return result

    def _note(self, t, link, event, copy):
        if self.trace is not None:
            self.trace.append((t, link, event, copy))


# scenarios imports this file as a module of its own, so the command runs
# the same classes that a library user gets
def main(argv=None):
    import scenarios
    return scenarios.main(argv)


if __name__ == "__main__":
    sys.exit(main())
