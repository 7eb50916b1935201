#!/usr/bin/env python3
import argparse
import pathlib
import sys

import ftm_model as ftm

failures = []


def expect(name, condition):
    print(f"{'ok  ' if condition else 'FAIL'} {name}")
    if not condition:
        failures.append(name)


def request(model, op, **fields):
    return model.request(ftm.pack(ftm.REQUEST_FIELDS, op=op, **fields))


def record(key, state, age=0, **fields):
    return ftm.pack(ftm.RECORD_FIELDS, key=key, state=state, age=age, **fields)


def keys_in_bucket(model, count, start=1):
    found = {}
    key = start
    while True:
        found.setdefault(model.bucket(key), []).append(key)
        if len(found[model.bucket(key)]) == count:
            return model.bucket(key), found[model.bucket(key)]
        key += 1


def check_hash():
    # Value taken from a simulation of the RTL Toeplitz unit under the reset hash key
    model = ftm.Slice()
    expect("Toeplitz hash of a fixed key", model.bucket(0x123456789ABCDEF0123456789A) == 0x301)
    expect("Toeplitz hash of the all-ones key", model.bucket((1 << 104) - 1) == 0x266)
    model.config(ftm.REG_BUCKET_MASK, 0x0F0)
    expect("bucket mask applied", model.bucket(0x123456789ABCDEF0123456789A) == 0x000)


def check_flow(bad):
    model = ftm.Slice()
    model.tick = 10
    key = 0xABCDEF
    model.import_record(record(key, 3, age=5, nat_address=0x0A000001, nat_port=80, action=7))
    model.advance(30)
    response = request(model, ftm.OP_LOOKUP, key=key)
    expect("import then LOOKUP hits way 0 with age 8",
           response.status == ftm.HIT and response.way == 0 and response.age == 8
           and response.nat_port == 80 and response.action == 7)

    request(model, ftm.OP_WRITEBACK, key=key, way=0, state=5)
    response = request(model, ftm.OP_LOOKUP, key=key)
    expect("WRITEBACK restamps and keeps the action word",
           response.status == ftm.HIT and response.state == 5 and response.age == 0
           and response.nat_address == 0x0A000001)

    request(model, ftm.OP_WRITEBACK, key=key, way=0, state=0)
    response = request(model, ftm.OP_LOOKUP, key=key)
    if bad:
        expect("deliberately wrong: a closed entry still hits", response.status == ftm.HIT)
    else:
        expect("closed entry misses", response.status == ftm.MISS)
    expect("no rule broken by the directed flow", not model.violations)


def check_parity():
    model = ftm.Slice()
    key = 0x55AA
    model.import_record(record(key, 2))
    request(model, ftm.OP_LOOKUP, key=key)
    model.config(ftm.REG_ERROR_INJECT, 1)
    request(model, ftm.OP_WRITEBACK, key=key, way=0, state=2)
    expect("key word written with bad parity",
           request(model, ftm.OP_LOOKUP, key=key).status == ftm.PARITY_ERROR)
    model.config(ftm.REG_ERROR_INJECT, 2)
    request(model, ftm.OP_WRITEBACK, key=key, way=0, state=2, action_write=1, action=9)
    expect("action word written with bad parity",
           request(model, ftm.OP_LOOKUP, key=key).status == ftm.PARITY_ERROR)
    model.config(ftm.REG_ERROR_INJECT, 0)
    request(model, ftm.OP_WRITEBACK, key=key, way=0, state=2, action_write=1, action=9)
    expect("rewrite repairs parity", request(model, ftm.OP_LOOKUP, key=key).status == ftm.HIT)


def check_import():
    model = ftm.Slice()
    bucket, keys = keys_in_bucket(model, ftm.WAYS + 1)
    bank, row = ftm.split_bucket(bucket)
    for key in keys[:ftm.WAYS]:
        expect(f"insert of key {key:#x} accepted", model.import_record(record(key, 1)) == [])
    replies = model.import_record(record(keys[-1], 1), last=True)
    fields = [ftm.unpack(ftm.RECORD_FIELDS, reply) for reply in replies]
    expect("full bucket returns the record, then end of import",
           len(fields) == 2 and fields[0]["reject"] == 1 and fields[0]["bank"] == bank
           and fields[0]["row"] == row and fields[0]["key"] == keys[-1]
           and fields[1]["end_of_import"] == 1 and replies[1] == 1 << 192)
    expect("state NONE for an absent key is dropped",
           model.import_record(record(keys[-1], 0)) == [])
    model.import_record(record(keys[1], 0))
    model.import_record(record(keys[-1], 4))
    expect("freed way 1 taken by the next insert",
           ftm.key_word_fields(model.key_words[bank][row][1])["key"] == keys[-1])


def check_walk():
    model = ftm.Slice()
    model.tick = 1
    old_key, young_key = 0x1111, 0x2222
    model.import_record(record(old_key, 1, age=900))
    model.import_record(record(young_key, 1, age=10))
    model.config(ftm.REG_AGE_THRESHOLD, 500)
    expect("WALK_START answered ACK", model.config(ftm.REG_WALK_START, 0).status == ftm.ACK)
    expect("WALK_START during a walk is BUSY",
           model.config(ftm.REG_WALK_START, 1).status == ftm.BUSY)
    expect("HASH_KEY during a walk is BUSY", model.config(0, 5).status == ftm.BUSY)
    records = model.finish_walk()
    expect("full walk framing", not ftm.check_walk(records))
    keys = [ftm.unpack(ftm.RECORD_FIELDS, r)["key"] for r in records[:-1]]
    expect("age filter keeps only the young entry", keys == [young_key])

    bank, row = ftm.split_bucket(model.bucket(young_key))
    request(model, ftm.OP_LOOKUP, key=young_key)
    request(model, ftm.OP_WRITEBACK, key=young_key, way=0, state=6)
    expect("update after a full walk sets the flag", model.flags[bank][row])
    expected = model.expected_walk(True)
    model.config(ftm.REG_WALK_START, 1)
    records = model.finish_walk()
    expect("flagged walk framing", not ftm.check_walk(records, flagged_only=True))
    expect("flagged walk sends all ways of the row",
           len(records) == ftm.WAYS + 1 and not ftm.compare_walk(expected, records))
    expect("flag cleared by the re-export pass", not model.flags[bank][row])

    model.config(ftm.REG_WALK_START, 1)
    records = model.finish_walk()
    expect("empty flagged walk is one end-of-walk record",
           len(records) == 1 and records[0] == 1 << 191)

    model.config(ftm.REG_WALK_START, 0)
    while not model.walk_passed[bank][row]:
        model.walk_step(bank)
    request(model, ftm.OP_WRITEBACK, key=young_key, way=0, state=7)
    expect("update of a row read by the main pass sets the flag", model.flags[bank][row])
    records = model.finish_walk()
    reexported = [ftm.unpack(ftm.RECORD_FIELDS, r) for r in records if r >> 189 & 1]
    expect("main pass then re-export pass carry the update",
           any(f["state"] == 7 and f["key"] == young_key for f in reexported))


def check_age():
    model = ftm.Slice()
    model.tick = 0
    model.import_record(record(0x77, 1))
    model.advance(3000)
    low, high = model.age_range(*ftm.split_bucket(model.bucket(0x77)), 0)
    expect("TICK 0 acts as 1 and ages past 2048 depend on the scrub", (low, high) == (2048, 3000))
    model.import_record(record(0x78, 1, age=4000))
    low, high = model.age_range(*ftm.split_bucket(model.bucket(0x78)), 0 if
                                model.bucket(0x78) != model.bucket(0x77) else 1)
    expect("import age capped at 2048", (low, high) == (2048, 2048))


def check_cases():
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"

    def words(name):
        lines = (cases / name).read_text().splitlines()
        return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]

    requests, responses, count = words("flow_requests.hex"), words("flow_responses.hex"), words(
        "flow_count.hex")
    model = ftm.Slice()
    got = [model.request(word).word() for word in requests]
    expect("case files agree with the model",
           count == [len(requests)] and len(responses) == len(requests) and got == responses)


def main():
    parser = argparse.ArgumentParser(description="self-check of the reference model")
    parser.add_argument("--bad", action="store_true", help="add one wrong expectation")
    arguments = parser.parse_args()
    check_hash()
    check_flow(arguments.bad)
    check_parity()
    check_import()
    check_walk()
    check_age()
    check_cases()
    print(f"{len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
