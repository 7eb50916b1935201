#!/usr/bin/env python3
import argparse
import sys

# SIZES AND CODES
WAYS = 4
BANKS = 4
ROWS = 256
KEY_BITS = 104
AGE_RANGE = 4096
AGE_HALF = 2048
LATENCY = 10

OP_LOOKUP, OP_WRITEBACK, OP_CONFIG, OP_RESERVED = range(4)
MISS, HIT, ACK, BUSY, PARITY_ERROR, ERROR = range(6)
STATUS_NAMES = ["MISS", "HIT", "ACK", "BUSY", "PARITY_ERROR", "ERROR"]
OP_NAMES = ["LOOKUP", "WRITEBACK", "CONFIG", "RESERVED"]

REG_HASH_KEY = (0, 1, 2, 3)
REG_BUCKET_MASK = 4
REG_AGE_THRESHOLD = 5
REG_TICK = 6
REG_WALK_START = 7
REG_ERROR_INJECT = 8

RESET_HASH_WORDS = (0x6D5A56DA, 0x255B0EC2, 0x4167253D, 0x43A38FB0)
RESET_BUCKET_MASK = 0x3FF
RESET_AGE_THRESHOLD = AGE_HALF
RESET_TICK = 1190

# FIELD LAYOUTS (lsb, width)
REQUEST_FIELDS = {
    "op": (0, 2),
    "key": (2, 104),
    "way": (106, 3),
    "state": (109, 4),
    "action_write": (113, 1),
    "nat_address": (114, 32),
    "nat_port": (146, 16),
    "action": (162, 8),
    "register": (170, 4),
    "data": (174, 32),
    "reserved": (206, 18),
}
RESPONSE_FIELDS = {
    "status": (0, 3),
    "way": (3, 3),
    "state": (6, 4),
    "age": (10, 12),
    "nat_address": (22, 32),
    "nat_port": (54, 16),
    "action": (70, 8),
    "bucket": (78, 10),
    "op": (88, 2),
}
RECORD_FIELDS = {
    "key": (0, 104),
    "state": (104, 4),
    "age": (108, 12),
    "nat_address": (120, 32),
    "nat_port": (152, 16),
    "action": (168, 8),
    "bank": (176, 2),
    "row": (178, 8),
    "way": (186, 3),
    "reexport": (189, 1),
    "reject": (190, 1),
    "end_of_walk": (191, 1),
    "end_of_import": (192, 1),
    "sequence": (224, 32),
}
REQUEST_BITS = 224
RESPONSE_BITS = 100
RECORD_BITS = 256


def pack(layout, **values):
    word = 0
    for name, value in values.items():
        lsb, width = layout[name]
        if value < 0 or value >= 1 << width:
            raise ValueError(f"{name}={value:#x} does not fit in {width} bits")
        word |= value << lsb
    return word


def unpack(layout, word):
    return {name: (word >> lsb) & ((1 << width) - 1) for name, (lsb, width) in layout.items()}


def field(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


# HASH
def hash_key_of(words):
    secret = 0
    for index, value in enumerate(words):
        secret |= (value & 0xFFFFFFFF) << (32 * index)
    return secret


def toeplitz(key, secret, bits=10):
    result = 0
    for j in range(bits):
        window = (secret >> j) & ((1 << KEY_BITS) - 1)
        result |= (bin(key & window).count("1") & 1) << j
    return result


def bucket_of(key, secret, mask):
    return toeplitz(key, secret) & mask


def split_bucket(bucket):
    return bucket & 3, bucket >> 2


# PARITY
def parity_groups(word, groups, size):
    result = 0
    for p in range(groups):
        result |= (bin(field(word, size * p, size)).count("1") & 1) << p
    return result


def key_word(key, state, stamp, inject=False):
    body = key | state << 104 | stamp << 108
    parity = parity_groups(body, 8, 15) ^ (1 if inject else 0)
    return body | parity << 120


def action_word(nat_address, nat_port, action, inject=False):
    body = nat_address | nat_port << 32 | action << 48
    parity = parity_groups(body, 8, 7) ^ (1 if inject else 0)
    return body | parity << 56


def key_word_good(word):
    return parity_groups(word, 8, 15) == field(word, 120, 8)


def action_word_good(word):
    return parity_groups(word, 8, 7) == field(word, 56, 8)


def key_word_fields(word):
    return {"key": field(word, 0, 104), "state": field(word, 104, 4), "stamp": field(word, 108, 12)}


def action_word_fields(word):
    return {"nat_address": field(word, 0, 32), "nat_port": field(word, 32, 16), "action": field(word, 48, 8)}


class Response:
    """Expected flow response, with the age as a range where scrub timing leaves it open."""

    def __init__(self, op, status, bucket=0, way=0, state=0, age=0, age_max=None,
                 nat_address=0, nat_port=0, action=0):
        self.op = op
        self.status = status
        self.bucket = bucket
        self.way = way
        self.state = state
        self.age = age
        self.age_max = age if age_max is None else age_max
        self.nat_address = nat_address
        self.nat_port = nat_port
        self.action = action

    def word(self):
        return pack(RESPONSE_FIELDS, status=self.status, way=self.way, state=self.state,
                    age=self.age, nat_address=self.nat_address, nat_port=self.nat_port,
                    action=self.action, bucket=self.bucket, op=self.op)

    def mismatches(self, actual, age_slack=0):
        got = unpack(RESPONSE_FIELDS, actual)
        expected = unpack(RESPONSE_FIELDS, self.word())
        errors = []
        for name in RESPONSE_FIELDS:
            if name == "age":
                low = max(self.age - age_slack, 0)
                high = min(self.age_max + age_slack, AGE_RANGE - 1)
                if not low <= got["age"] <= high:
                    errors.append(f"age {got['age']} not in {low}..{high}")
            elif got[name] != expected[name]:
                errors.append(f"{name} {got[name]:#x} expected {expected[name]:#x}")
        if actual >> RESPONSE_BITS or field(actual, 90, 10):
            errors.append("bits 99:90 not zero")
        return errors

    def __repr__(self):
        text = f"{OP_NAMES[self.op]} {STATUS_NAMES[self.status]} bucket={self.bucket:#x}"
        if self.status == HIT:
            age = str(self.age) if self.age == self.age_max else f"{self.age}..{self.age_max}"
            text += (f" way={self.way} state={self.state} age={age} nat={self.nat_address:#x}"
                     f":{self.nat_port:#x} action={self.action:#x}")
        return text


class Slice:
    """One Rhea-FTM slice at transaction level.

    Operations take effect in the order they are given. Time advances only
    through advance(), so a caller that needs exact ages advances the model to
    the cycle in which the operation reaches the bank.
    """

    def __init__(self):
        self.violations = []
        self.reset()

    # RESET AND CLEAR
    def reset(self):
        self.hash_words = list(RESET_HASH_WORDS)
        self.bucket_mask = RESET_BUCKET_MASK
        self.age_threshold = RESET_AGE_THRESHOLD
        self.tick = RESET_TICK
        self.error_inject = 0
        self.cycle = 0
        self.ticks = 0
        self.tick_phase = 0
        self.walk_active = False
        self.clear()

    def clear(self):
        self.key_words = [[[0] * WAYS for _ in range(ROWS)] for _ in range(BANKS)]
        self.action_words = [[[0] * WAYS for _ in range(ROWS)] for _ in range(BANKS)]
        self.stamp_ticks = {}
        self.flags = [[False] * ROWS for _ in range(BANKS)]
        self.all_passed = False
        self.walk_active = False
        self.walk_full = False
        self.walk_phase = [None] * BANKS
        self.walk_cursor = [0] * BANKS
        self.walk_passed = [[False] * ROWS for _ in range(BANKS)]
        self.walk_records = []
        self.hits = {}

    # TIME BASE
    @property
    def now(self):
        return self.ticks % AGE_RANGE

    def advance(self, cycles):
        period = max(self.tick, 1)
        total = self.tick_phase + cycles
        self.ticks += total // period
        self.tick_phase = total % period
        self.cycle += cycles

    def age_range(self, bank, row, way):
        """Age a lookup or walker read can see, allowing for scrubs not yet done or done."""
        stamp = field(self.key_words[bank][row][way], 108, 12)
        age = (self.now - stamp) % AGE_RANGE
        elapsed = self.ticks - self.stamp_ticks.get((bank, row, way), self.ticks - age)
        if elapsed <= AGE_HALF:
            return elapsed, elapsed
        return AGE_HALF, min(elapsed, AGE_RANGE - 1)

    # HASHING
    @property
    def secret(self):
        return hash_key_of(self.hash_words)

    def bucket(self, key):
        return bucket_of(key, self.secret, self.bucket_mask)

    # UPDATES AND FLAGS
    def row_passed(self, bank, row):
        return self.all_passed or self.walk_passed[bank][row]

    def write_entry(self, bank, row, way, key_value, action_value=None, stamp_ticks=None):
        self.key_words[bank][row][way] = key_value
        if action_value is not None:
            self.action_words[bank][row][way] = action_value
        self.stamp_ticks[(bank, row, way)] = self.ticks if stamp_ticks is None else stamp_ticks
        if self.row_passed(bank, row):
            self.flags[bank][row] = True

    # FLOW PORT
    def request(self, word):
        fields = unpack(REQUEST_FIELDS, word)
        op = fields["op"]
        if op == OP_LOOKUP:
            return self.lookup(fields["key"])
        if op == OP_WRITEBACK:
            return self.writeback(fields)
        if op == OP_CONFIG:
            return self.config(fields["register"], fields["data"])
        return Response(OP_RESERVED, ERROR)

    def lookup(self, key):
        bucket = self.bucket(key)
        bank, row = split_bucket(bucket)
        parity_bad = False
        hit_way = None
        for way in range(WAYS):
            word = self.key_words[bank][row][way]
            entry = key_word_fields(word)
            if entry["state"] == 0:
                continue
            if not key_word_good(word):
                parity_bad = True
            if hit_way is None and entry["key"] == key:
                hit_way = way
        if hit_way is not None and not action_word_good(self.action_words[bank][row][hit_way]):
            parity_bad = True
        if parity_bad:
            return Response(OP_LOOKUP, PARITY_ERROR, bucket)
        if hit_way is None:
            return Response(OP_LOOKUP, MISS, bucket)
        self.hits[(key, bank, row, hit_way)] = True
        entry = key_word_fields(self.key_words[bank][row][hit_way])
        action = action_word_fields(self.action_words[bank][row][hit_way])
        low, high = self.age_range(bank, row, hit_way)
        return Response(OP_LOOKUP, HIT, bucket, hit_way, entry["state"], low, high, **action)

    def writeback(self, fields):
        key = fields["key"]
        bucket = self.bucket(key)
        bank, row = split_bucket(bucket)
        way = fields["way"]
        if way >= WAYS or (key, bank, row, way) not in self.hits:
            self.violations.append(f"WRITEBACK key {key:#x} way {way} without a hit")
        if way < WAYS:
            inject = self.error_inject
            key_value = key_word(key, fields["state"], self.now, bool(inject & 1))
            action_value = None
            if fields["action_write"]:
                action_value = action_word(fields["nat_address"], fields["nat_port"],
                                           fields["action"], bool(inject & 2))
            self.write_entry(bank, row, way, key_value, action_value)
            if fields["state"] == 0:
                self.hits.pop((key, bank, row, way), None)
        return Response(OP_WRITEBACK, ACK, bucket)

    def config(self, register, data):
        if register in REG_HASH_KEY or register == REG_BUCKET_MASK or register == REG_WALK_START:
            if self.walk_active:
                return Response(OP_CONFIG, BUSY)
        if register in REG_HASH_KEY:
            self.hash_words[register] = data
            self.clear()
        elif register == REG_BUCKET_MASK:
            self.bucket_mask = data & 0x3FF
            self.clear()
        elif register == REG_AGE_THRESHOLD:
            self.age_threshold = min(data & 0xFFF, AGE_HALF)
        elif register == REG_TICK:
            self.tick = data & 0xFFFF
            self.tick_phase = 0
        elif register == REG_WALK_START:
            self.start_walk(bool(data & 1))
        elif register == REG_ERROR_INJECT:
            self.error_inject = data & 3
        else:
            return Response(OP_CONFIG, ERROR)
        return Response(OP_CONFIG, ACK)

    # WALK
    def start_walk(self, flagged_only):
        self.walk_active = True
        self.walk_full = not flagged_only
        self.walk_records = []
        for bank in range(BANKS):
            self.walk_cursor[bank] = 0
            self.walk_phase[bank] = "reexport" if flagged_only else "main"
        if not flagged_only:
            self.all_passed = False
            self.walk_passed = [[False] * ROWS for _ in range(BANKS)]

    def entry_record(self, bank, row, way, reexport):
        entry = key_word_fields(self.key_words[bank][row][way])
        action = action_word_fields(self.action_words[bank][row][way])
        low, _ = self.age_range(bank, row, way)
        return pack(RECORD_FIELDS, key=entry["key"], state=entry["state"], age=low, bank=bank,
                    row=row, way=way, reexport=int(reexport), **action)

    def walk_step(self, bank):
        """One walker read of a bank. Returns the records it adds, without sequence numbers."""
        phase = self.walk_phase[bank]
        records = []
        if phase == "main":
            row = self.walk_cursor[bank]
            self.walk_passed[bank][row] = True
            for way in range(WAYS):
                entry = key_word_fields(self.key_words[bank][row][way])
                low, _ = self.age_range(bank, row, way)
                if entry["state"] != 0 and low <= self.age_threshold:
                    records.append(self.entry_record(bank, row, way, False))
            self.walk_cursor[bank] += 1
            if self.walk_cursor[bank] == ROWS:
                self.walk_phase[bank] = "reexport"
                self.walk_cursor[bank] = 0
        elif phase == "reexport":
            row = self.walk_cursor[bank]
            while row < ROWS and not self.flags[bank][row]:
                row += 1
            if row < ROWS:
                self.flags[bank][row] = False
                records = [self.entry_record(bank, row, way, True) for way in range(WAYS)]
                row += 1
            self.walk_cursor[bank] = row
            if row >= ROWS:
                self.walk_phase[bank] = None
        self.walk_records.extend(records)
        return records

    def bank_walking(self, bank):
        return self.walk_phase[bank] is not None

    def finish_walk(self):
        """Run every bank's cursor to its end and return the walk's records with sequence numbers."""
        if not self.walk_active:
            return []
        for bank in range(BANKS):
            while self.bank_walking(bank):
                self.walk_step(bank)
        if self.walk_full:
            self.all_passed = True
        records = self.walk_records + [pack(RECORD_FIELDS, end_of_walk=1)]
        self.walk_active = False
        self.walk_records = []
        return [record | sequence << 224 for sequence, record in enumerate(records)]

    def expected_walk(self, flagged_only):
        """Records a walk started now must export when nothing else happens while it runs."""
        saved = (self.walk_active, self.walk_full, [row[:] for row in self.flags], self.all_passed,
                 [row[:] for row in self.walk_passed], self.walk_phase[:], self.walk_cursor[:],
                 self.walk_records)
        self.start_walk(flagged_only)
        records = self.finish_walk()
        (self.walk_active, self.walk_full, self.flags, self.all_passed, self.walk_passed, self.walk_phase,
         self.walk_cursor, self.walk_records) = saved
        return records

    # IMPORT
    def import_record(self, word, last=False):
        """Insert one import record. Returns the export records it causes."""
        fields = unpack(RECORD_FIELDS, word)
        key = fields["key"]
        bank, row = split_bucket(self.bucket(key))
        replies = []
        target = None
        for way in range(WAYS):
            entry = key_word_fields(self.key_words[bank][row][way])
            if entry["state"] != 0 and entry["key"] == key:
                target = way
                break
        if target is None and fields["state"] != 0:
            for way in range(WAYS):
                if field(self.key_words[bank][row][way], 104, 4) == 0:
                    target = way
                    break
            if target is None:
                replies.append(reject_record(word, bank, row))
        if target is not None:
            age = min(fields["age"], AGE_HALF)
            stamp = (self.now - age) % AGE_RANGE
            inject = self.error_inject
            key_value = key_word(key, fields["state"], stamp, bool(inject & 1))
            action_value = action_word(fields["nat_address"], fields["nat_port"],
                                       fields["action"], bool(inject & 2))
            self.write_entry(bank, row, target, key_value, action_value, self.ticks - age)
        if last:
            replies.append(pack(RECORD_FIELDS, end_of_import=1))
        return replies

    # INSPECTION
    def entry(self, bank, row, way):
        result = key_word_fields(self.key_words[bank][row][way])
        result.update(action_word_fields(self.action_words[bank][row][way]))
        return result

    def valid_entries(self):
        for bank in range(BANKS):
            for row in range(ROWS):
                for way in range(WAYS):
                    if field(self.key_words[bank][row][way], 104, 4):
                        yield bank, row, way


def reject_record(word, bank, row):
    return (word & ((1 << 176) - 1)) | pack(RECORD_FIELDS, bank=bank, row=row, reject=1)


def check_walk(records, flagged_only=False):
    """Framing rules of one walk's records as seen on the export stream."""
    errors = []
    if not records:
        return ["no end-of-walk record"]
    for index, record in enumerate(records):
        fields = unpack(RECORD_FIELDS, record)
        if fields["sequence"] != index:
            errors.append(f"record {index} has sequence {fields['sequence']}")
        if fields["end_of_walk"] != (index == len(records) - 1):
            errors.append(f"record {index} end_of_walk={fields['end_of_walk']}")
        if fields["reject"] or fields["end_of_import"]:
            errors.append(f"record {index} is not a walk record")
        if flagged_only and index < len(records) - 1 and not fields["reexport"]:
            errors.append(f"record {index} of a flagged-only walk without reexport")
    if field(records[-1], 0, 192) != 1 << 191:
        errors.append("end-of-walk record carries other fields")
    return errors


def compare_walk(expected, actual):
    """Compare two walks as sets of records, ignoring record order and age."""
    def location(record):
        fields = unpack(RECORD_FIELDS, record)
        fields.pop("sequence")
        fields.pop("age")
        if fields["state"] == 0 and fields["reexport"]:
            fields = {name: fields[name] for name in ("bank", "row", "way", "reexport", "state")}
        return tuple(sorted(fields.items()))

    wanted = sorted(location(r) for r in expected)
    got = sorted(location(r) for r in actual)
    missing = [r for r in wanted if r not in got]
    extra = [r for r in got if r not in wanted]
    return [f"missing {dict(r)}" for r in missing] + [f"unexpected {dict(r)}" for r in extra]


# COMMAND LINE
def parse_number(text):
    return int(text, 16) if not text.lower().startswith("0x") else int(text, 0)


def run_trace(lines, out):
    model = Slice()
    for number, raw in enumerate(lines, 1):
        line = raw.split("#")[0].split("//")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0].lower() in ("req", "imp", "imp_last", "wait", "walk"):
            command, arguments = words[0].lower(), words[1:]
        else:
            command, arguments = "req", words
        if command == "req":
            response = model.request(parse_number(arguments[0]))
            out.write(f"rsp {response.word():025x}  // {response}\n")
        elif command in ("imp", "imp_last"):
            for record in model.import_record(parse_number(arguments[0]), command == "imp_last"):
                out.write(f"exp {record:064x}\n")
        elif command == "wait":
            model.advance(int(arguments[0], 0))
        elif command == "walk":
            for record in model.finish_walk():
                out.write(f"exp {record:064x}\n")
        else:
            raise SystemExit(f"line {number}: unknown command {words[0]}")
    for violation in model.violations:
        out.write(f"// rule broken: {violation}\n")
    return model


def main(argv=None):
    parser = argparse.ArgumentParser(prog="ftm_model.py",
                                     description="Rhea-FTM transaction-level reference model")
    commands = parser.add_subparsers(dest="command", required=True)

    bucket = commands.add_parser("bucket", help="bucket, bank and row of a key")
    bucket.add_argument("key", help="104-bit key in hex")
    bucket.add_argument("--hash-key", help="128-bit hash key in hex, default the reset value")
    bucket.add_argument("--mask", default="3ff", help="bucket mask in hex")

    run = commands.add_parser("run", help="expected responses and export records of a trace")
    run.add_argument("trace", help="trace file, '-' for standard input")

    arguments = parser.parse_args(argv)
    if arguments.command == "bucket":
        secret = hash_key_of(RESET_HASH_WORDS)
        if arguments.hash_key:
            secret = parse_number(arguments.hash_key)
        key = parse_number(arguments.key)
        value = bucket_of(key, secret, parse_number(arguments.mask))
        bank, row = split_bucket(value)
        print(f"bucket {value:#05x} bank {bank} row {row}")
    else:
        source = sys.stdin if arguments.trace == "-" else open(arguments.trace)
        with source:
            run_trace(source.readlines(), sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
