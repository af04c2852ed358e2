# Periclase-BPU reference model

from dataclasses import dataclass, field

MASK48 = (1 << 48) - 1
BLOCK_BYTES = 32
TABLE_ROWS = 256
WEIGHT_ROWS = 64
SLOTS = 4
WEIGHTS = 8
WEIGHT_LIMIT = 127

# branch types
TYPE_EMPTY = 0
TYPE_COND = 1
TYPE_JUMP = 2
TYPE_INDIRECT = 3

# register map
CONTROL = 0x000
THRESHOLD = 0x004
STATUS = 0x008
COUNTER_CLEAR = 0x00C
COUNTER_BASE = 0x010
ID = 0x030

PREDICT_EN = 1 << 0
TRAIN_EN = 1 << 1
ALLOC_EN = 1 << 2
COUNT_EN = 1 << 3
CONTROL_RESET = 0x0000000F
THRESHOLD_RESET = 0x0000001E

# event counters
PREDICTIONS = 0
REDIRECTS = 1
REDIRECTS_IGNORED = 2
UPDATES_RETIRED = 3
UPDATES_DROPPED = 4
MISPREDICTS = 5
TRAININGS = 6
TABLE_WRITES = 7
COUNTER_NAMES = ("PREDICTIONS", "REDIRECTS", "REDIRECTS_IGNORED",
                 "UPDATES_RETIRED", "UPDATES_DROPPED", "MISPREDICTS",
                 "TRAININGS", "TABLE_WRITES")


def bits(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def fold(value, width, chunk):
    value &= (1 << width) - 1
    result = 0
    for low in range(0, width, chunk):
        result ^= (value >> low) & ((1 << chunk) - 1)
    return result


def tag(address):
    return (bits(address, 13, 2) ^ bits(address, 25, 14)
            ^ bits(address, 37, 26) ^ bits(address, 47, 38))


def row(address, global_history, path_history):
    return (bits(address, 9, 2) ^ bits(address, 17, 10)
            ^ fold(global_history, 64, 8)
            ^ bits(path_history, 15, 8) ^ bits(path_history, 7, 0))


def prow(slot, address, global_history, path_history):
    return (bits(address, 7, 2) ^ bits(address, 13, 8)
            ^ fold(global_history, 16 * (slot + 1), 6)
            ^ bits(path_history, slot + 5, slot))


def path_bits(address):
    return bits(address, 6, 5) ^ bits(address, 3, 2)


def shift_global(history, taken):
    return ((history << 1) | taken) & ((1 << 64) - 1)


def shift_path(history, address):
    return ((history << 2) | path_bits(address)) & 0xFFFF


# weight rows

def unpack_weights(word):
    weights = []
    for i in range(WEIGHTS):
        byte = (word >> (8 * i)) & 0xFF
        weights.append(byte - 256 if byte & 0x80 else byte)
    return weights


def pack_weights(weights):
    word = 0
    for i, weight in enumerate(weights):
        word |= (weight & 0xFF) << (8 * i)
    return word


def slot_sum(word, history_signs):
    total = 0
    for i, weight in enumerate(unpack_weights(word)):
        total += weight if (history_signs >> i) & 1 else -weight
    return total


def sum_field(total):
    return total & 0x7FF


def train_row(word, history_signs, outcome):
    old = unpack_weights(word)
    new = []
    mask = 0
    for i, weight in enumerate(old):
        step = 1 if ((history_signs >> i) & 1) == outcome else -1
        value = max(-WEIGHT_LIMIT, min(WEIGHT_LIMIT, weight + step))
        if value != weight:
            mask |= 1 << i
        new.append(value)
    return pack_weights(new), mask


# block-table entries

@dataclass
class Slot:
    offset: int = 0
    type: int = TYPE_EMPTY
    target: int = 0
    region: int = 0


@dataclass
class Entry:
    tag: int = 0
    hyst: int = 0
    slots: list = field(default_factory=lambda: [Slot() for _ in range(SLOTS)])


def decode_entry(word):
    entry = Entry(tag=bits(word, 11, 0), hyst=bits(word, 15, 12), slots=[])
    for s in range(SLOTS):
        raw = (word >> (16 + 28 * s)) & ((1 << 28) - 1)
        entry.slots.append(Slot(offset=bits(raw, 2, 0), type=bits(raw, 4, 3),
                                target=bits(raw, 24, 5), region=bits(raw, 27, 25)))
    return entry


def encode_entry(entry):
    word = (entry.tag & 0xFFF) | ((entry.hyst & 0xF) << 12)
    for s, slot in enumerate(entry.slots):
        raw = ((slot.offset & 7) | ((slot.type & 3) << 3)
               | ((slot.target & 0xFFFFF) << 5) | ((slot.region & 7) << 25))
        word |= raw << (16 + 28 * s)
    return word


# exit choice

def exit_choice(hit, slots, sums):
    """Return (taken, slot, offset, type) for slots given as (offset, type) pairs."""
    best = None
    for s, (offset, kind) in enumerate(slots):
        if not hit or kind == TYPE_EMPTY:
            continue
        if kind == TYPE_COND and sums[s] < 0:
            continue
        if best is None or offset < slots[best][0]:
            best = s
    if best is None:
        return 0, 0, 7, TYPE_EMPTY
    return 1, best, slots[best][0], slots[best][1]


def low_confidence(hit, slots, sums, exit_offset, threshold):
    for s, (offset, kind) in enumerate(slots):
        if hit and kind == TYPE_COND and offset <= exit_offset and abs(sums[s]) < threshold:
            return 1
    return 0


# prediction record and update

def pack_record(start, next_start, tag_value, taken, exit_offset, exit_type,
                exit_slot, hit, low_conf, first):
    page_cross = int((next_start >> 12) != (start >> 12))
    return ((start & MASK48) | ((next_start & MASK48) << 48) | ((tag_value & 0xF) << 96)
            | (taken << 100) | (exit_offset << 101) | (exit_type << 104)
            | (exit_slot << 106) | (hit << 108) | (low_conf << 109)
            | (first << 110) | (page_cross << 111))


def unpack_record(value):
    return {
        "start": bits(value, 47, 0),
        "next": bits(value, 95, 48),
        "tag": bits(value, 99, 96),
        "taken": bits(value, 100, 100),
        "exit_offset": bits(value, 103, 101),
        "exit_type": bits(value, 105, 104),
        "exit_slot": bits(value, 107, 106),
        "hit": bits(value, 108, 108),
        "low_conf": bits(value, 109, 109),
        "first": bits(value, 110, 110),
        "page_cross": bits(value, 111, 111),
    }


@dataclass
class Update:
    tag: int
    start: int
    next: int
    taken: int
    end: int
    types: list


def pack_update(update):
    value = ((update.tag & 0xF) | ((update.start & MASK48) << 4)
             | ((update.next & MASK48) << 52) | ((update.taken & 1) << 100)
             | ((update.end & 7) << 101))
    for offset, kind in enumerate(update.types):
        value |= (kind & 3) << (104 + 2 * offset)
    return value


def unpack_update(value):
    return Update(tag=bits(value, 3, 0), start=bits(value, 51, 4), next=bits(value, 99, 52),
                  taken=bits(value, 100, 100), end=bits(value, 103, 101),
                  types=[bits(value, 105 + 2 * o, 104 + 2 * o) for o in range(8)])


# checkpoint

@dataclass
class Checkpoint:
    start: int = 0
    bank: int = 0
    global_history: int = 0
    path_history: int = 0
    global_before: int = 0
    path_before: int = 0
    history_taken: int = 0
    virtual: bool = False
    tag: int = 0
    next: int = 0
    first: int = 0
    lookup_bank: int = 0
    table_row: int = 0
    weight_rows: tuple = (0, 0, 0, 0)
    preceding_tag: int = 0
    signs: int = 0
    hit: int = 0
    slots: tuple = ()
    sums: tuple = (0, 0, 0, 0)
    taken: int = 0
    exit_slot: int = 0
    exit_offset: int = 7
    exit_type: int = TYPE_EMPTY
    low_conf: int = 0
    update: object = None


def lookup_of(block):
    """Location, preceding tag and sign history of the lookup made with block's start."""
    rows = tuple(prow(s, block.start, block.global_before, block.path_before)
                 for s in range(SLOTS))
    return (block.bank, row(block.start, block.global_before, block.path_before), rows,
            tag(block.start), block.global_history & 0xFF)


def mispredicted(checkpoint, update):
    if update.taken != checkpoint.taken:
        return True
    return bool(update.taken) and (update.end != checkpoint.exit_offset
                                   or update.next != checkpoint.next)


def training_plan(checkpoint, update, threshold):
    """Return (slot, outcome) for every slot that this update trains."""
    plan = []
    if not checkpoint.hit:
        return plan
    for s, (offset, kind) in enumerate(checkpoint.slots):
        if kind != TYPE_COND or offset > update.end or update.types[offset] != TYPE_COND:
            continue
        outcome = int(bool(update.taken) and offset == update.end)
        total = checkpoint.sums[s]
        if int(total >= 0) != outcome or abs(total) < threshold:
            plan.append((s, outcome))
    return plan


def holds_exit(checkpoint, update, s):
    offset, kind = checkpoint.slots[s]
    if not checkpoint.hit or offset != update.end or kind != update.types[update.end]:
        return False
    if checkpoint.taken and checkpoint.exit_slot == s:
        return checkpoint.next == update.next
    return True


def write_reasons(checkpoint, update):
    """Return (exit, repair) as decided from the checkpoint."""
    needs_exit = (bool(update.taken) and update.types[update.end] != TYPE_EMPTY
                  and not any(holds_exit(checkpoint, update, s) for s in range(SLOTS)))
    needs_repair = bool(checkpoint.hit) and any(
        kind != TYPE_EMPTY and offset <= update.end and update.types[offset] != kind
        for offset, kind in checkpoint.slots)
    return needs_exit, needs_repair


def region_index(regions, pointer, upper):
    """Find or place a region and return (index, new pointer); regions is changed in place."""
    for i, value in enumerate(regions):
        if value == upper:
            return i, pointer
    regions[pointer] = upper
    return pointer, (pointer + 1) % len(regions)


def block_table_write(word, checkpoint, update, regions, pointer):
    """Return (new word, cleared slots, regions, pointer) for a needed write."""
    entry = decode_entry(word)
    regions = list(regions)
    cleared = []
    needs_exit, _ = write_reasons(checkpoint, update)

    # repair slot types
    if entry.tag == checkpoint.preceding_tag:
        for slot in entry.slots:
            if slot.type != TYPE_EMPTY and slot.offset <= update.end:
                slot.type = update.types[slot.offset]

    if not needs_exit:
        return encode_entry(entry), cleared, regions, pointer

    # choose the slot for the exit
    chosen = None
    if entry.tag != checkpoint.preceding_tag:
        entry = Entry(tag=checkpoint.preceding_tag, hyst=1)
        chosen = 0
        cleared.append(0)
    else:
        same = [s for s, slot in enumerate(entry.slots)
                if slot.type != TYPE_EMPTY and slot.offset == update.end]
        empty = [s for s, slot in enumerate(entry.slots) if slot.type == TYPE_EMPTY]
        cold = [s for s in range(SLOTS) if not (entry.hyst >> s) & 1]
        if same:
            chosen = same[0]
        else:
            if empty:
                chosen = empty[0]
            elif cold:
                chosen = cold[0]
            if chosen is None:
                entry.hyst = 0
            else:
                entry.hyst |= 1 << chosen
                cleared.append(chosen)

    # write the exit
    if chosen is not None:
        index, pointer = region_index(regions, pointer, update.next >> 20)
        entry.slots[chosen] = Slot(offset=update.end, type=update.types[update.end],
                                   target=update.next & 0xFFFFF, region=index)
    return encode_entry(entry), cleared, regions, pointer


class BpuModel:

    def __init__(self, in_flight=16, revision=(1, 1)):
        if not 12 <= in_flight <= 16:
            raise ValueError("IN_FLIGHT must be 12 to 16")
        self.in_flight = in_flight
        self.revision = revision
        self.control = CONTROL_RESET
        self.threshold = THRESHOLD_RESET
        self.reset()

    def reset(self, keep_configuration=False):
        """Core reset followed by the table clear."""
        self.block_table = [[0] * TABLE_ROWS for _ in range(2)]
        self.weights = [[[0] * WEIGHT_ROWS for _ in range(2)] for _ in range(SLOTS)]
        self.regions = [0] * 8
        self.region_pointer = 0
        self.counters = [0] * 8
        if not keep_configuration:
            self.control = CONTROL_RESET
            self.threshold = THRESHOLD_RESET
        self.window = []
        self.tail = Checkpoint(virtual=True)
        self.next_start = 0
        self.next_tag = 0
        self.first = 0
        self.started = False
        self.macro_writes = 0

    def _count(self, index):
        if self.control & COUNT_EN:
            self.counters[index] = (self.counters[index] + 1) & 0xFFFFFFFF

    def _find(self, tag_value):
        for i, block in enumerate(self.window):
            if block.tag == tag_value:
                return i
        return None

    # prediction

    def can_predict(self):
        if not self.started:
            return False
        limit = self.in_flight if self.first else self.in_flight - 1
        return len(self.window) < limit

    def next_record(self):
        if not self.can_predict():
            return None
        parent = self.tail
        block = Checkpoint(start=self.next_start, tag=self.next_tag, first=self.first)

        # histories and bank
        if parent.virtual:
            block.bank = 1
        else:
            block.bank = 1 - parent.bank
            block.global_before = parent.global_history
            block.path_before = parent.path_history
            block.global_history = shift_global(parent.global_history, parent.history_taken)
            block.path_history = shift_path(parent.path_history, parent.start)

        # lookup with the block before
        bank, table_row, weight_rows, preceding, signs = lookup_of(parent)
        block.lookup_bank = bank
        block.table_row = table_row
        block.weight_rows = weight_rows
        block.preceding_tag = preceding
        block.signs = signs
        entry = decode_entry(self.block_table[bank][table_row])
        block.hit = int(entry.tag == preceding and bool(self.control & PREDICT_EN))
        block.slots = tuple((slot.offset, slot.type) for slot in entry.slots)
        block.sums = tuple(slot_sum(self.weights[s][bank][weight_rows[s]], signs)
                           for s in range(SLOTS))

        # exit and next block
        taken, exit_slot, exit_offset, exit_type = exit_choice(block.hit, block.slots, block.sums)
        block.taken = taken
        block.exit_slot = exit_slot
        block.exit_offset = exit_offset
        block.exit_type = exit_type
        if taken:
            slot = entry.slots[exit_slot]
            block.next = (self.regions[slot.region] << 20) | slot.target
        else:
            block.next = (block.start + BLOCK_BYTES) & MASK48
        block.history_taken = taken
        block.low_conf = low_confidence(block.hit, block.slots, block.sums,
                                        exit_offset, self.threshold)

        self.window.append(block)
        self.tail = block
        self.next_start = block.next
        self.next_tag = (block.tag + 1) % self.in_flight
        self.first = 0
        self._count(PREDICTIONS)
        return pack_record(block.start, block.next, block.tag, block.taken, block.exit_offset,
                           block.exit_type, block.exit_slot, block.hit, block.low_conf,
                           block.first)

    # redirect

    def redirect(self, tag_value, address):
        address &= MASK48

        # start redirect
        if not self.started and not self.window:
            self.started = True
            self.tail = Checkpoint(virtual=True)
            self.next_start = address
            self.next_tag = 0
            self.first = 1
            self._count(REDIRECTS)
            return True

        index = self._find(tag_value)
        if index is None:
            self._count(REDIRECTS_IGNORED)
            return False

        # remove younger blocks
        for block in self.window[index + 1:]:
            if block.update is not None:
                self._count(UPDATES_DROPPED)
        del self.window[index + 1:]

        block = self.window[index]
        block.history_taken = int(address != (block.start + BLOCK_BYTES) & MASK48)
        self.tail = block
        self.next_start = address
        self.next_tag = (block.tag + 1) % self.in_flight
        self.first = 1
        self._count(REDIRECTS)
        return True

    # update and retirement

    def update(self, value):
        update = unpack_update(value)
        index = self._find(update.tag)
        if (index is None or self.window[index].start != update.start
                or self.window[index].update is not None):
            self._count(UPDATES_DROPPED)
            return False
        self.window[index].update = update
        while self.window and self.window[0].update is not None:
            self._retire(self.window.pop(0))
        return True

    def _retire(self, block):
        update = block.update
        self._count(UPDATES_RETIRED)
        if mispredicted(block, update):
            self._count(MISPREDICTS)
        bank = block.lookup_bank

        # train perceptrons
        if self.control & TRAIN_EN:
            plan = training_plan(block, update, self.threshold)
            for s, outcome in plan:
                rows = self.weights[s][bank]
                rows[block.weight_rows[s]], _ = train_row(rows[block.weight_rows[s]],
                                                          block.signs, outcome)
            if plan:
                self.macro_writes += 1
                self._count(TRAININGS)

        # write the block table
        if self.control & ALLOC_EN and any(write_reasons(block, update)):
            word = self.block_table[bank][block.table_row]
            word, cleared, self.regions, self.region_pointer = block_table_write(
                word, block, update, self.regions, self.region_pointer)
            self.block_table[bank][block.table_row] = word
            for s in cleared:
                self.weights[s][bank][block.weight_rows[s]] = 0
            self.macro_writes += 1
            self._count(TABLE_WRITES)

    # registers

    def counter(self, index):
        return self.counters[index]

    def write_register(self, address, data):
        """Apply an AHB write and return True for an OKAY response."""
        if address & 3 or data >> 32:
            return False
        if address == CONTROL and not data & ~0xF:
            self.control = data
            return True
        if address == THRESHOLD and not data & ~0xFF:
            self.threshold = data
            return True
        if address == COUNTER_CLEAR and not data & ~1:
            if data & 1:
                self.counters = [0] * 8
            return True
        return False

    def read_register(self, address):
        """Return (okay, data) for an AHB read while the core is out of reset."""
        if address & 3:
            return False, 0
        if address == CONTROL:
            return True, self.control
        if address == THRESHOLD:
            return True, self.threshold
        if address in (STATUS, COUNTER_CLEAR):
            return True, 0
        if COUNTER_BASE <= address < COUNTER_BASE + 32:
            return True, self.counters[(address - COUNTER_BASE) // 4]
        # ID came with revision 1.1
        if address == ID and self.revision >= (1, 1):
            major, minor = self.revision
            return True, self.in_flight << 16 | major << 8 | minor
        return False, 0

    # inspection

    def entry(self, bank, table_row):
        return decode_entry(self.block_table[bank][table_row])

    def newest(self):
        return self.window[-1] if self.window else None
