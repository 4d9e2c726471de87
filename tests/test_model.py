import random
import re
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

from ct_model import (  # noqa: E402
    AGED_EVENTS, CTRL, EPOCH, EVICT_EVENTS, HASH_KEY, HIT_EVENTS, INSERT_EVENTS, LOOKUP_EVENTS,
    QUOTA_COUNT, QUOTA_INDEX, QUOTA_LIMIT, REJECT_EVENTS, STATUS, TIMEOUT, CtModel, Op, Reason,
    Status,
)
from make_vectors import find_keys, generate  # noqa: E402

RESET_HASH_KEY = 0x6D5A56DA_255B0EC2_4167253D_43A38FB0_D0CA2B
CASES = sorted((ROOT / "tests" / "cases").glob("*.vec"))


def bucket_keys(model, count, bucket=None, seed=7):
    rng = random.Random(seed)
    if bucket is None:
        bucket = rng.randrange(256)
    return bucket, find_keys(model, [bucket], count, rng)[bucket]


def set_limit(model, tenant, limit):
    model.apb_write(QUOTA_INDEX, tenant)
    model.apb_write(QUOTA_LIMIT, limit)


def insert(model, tenant, key, state=1, action=0x100):
    return model.request(Op.INSERT, state, tenant, action, key)


def fill(model, tenants, keys):
    for tenant, key in zip(tenants, keys):
        assert insert(model, tenant, key)[0][0] == Status.INSERTED


# HASH
def test_hash_follows_toeplitz_definition():
    model = CtModel(ways=8)
    for bit in (0, 1, 64, 127, 143):
        assert model.hash(1 << bit) == (RESET_HASH_KEY >> bit) & 0xFF

    rng = random.Random(1)
    for _ in range(50):
        a = rng.getrandbits(144)
        b = rng.getrandbits(144)
        assert model.hash(a ^ b) == model.hash(a) ^ model.hash(b)


# LOOKUP, INSERT AND UPDATE
def test_lookup_insert_update():
    model = CtModel(ways=8)
    _, (key,) = bucket_keys(model, 1)

    response, record = model.request(Op.LOOKUP, 0x5, 0x21, 0xABCDE, key)
    assert response == (Status.MISS, 0, 0)
    assert record == (Reason.MISS, 0x21, 0x5, 0xABCDE, key)

    assert insert(model, 0x21, key, 0x3, 0x12345) == ((Status.INSERTED, 0, 0), None)
    assert model.request(Op.LOOKUP, 0, 0x99, 0, key) == ((Status.HIT, 0x3, 0x12345), None)
    assert model.request(Op.UPDATE, 0x7, 0x99, 0x54321, key) == ((Status.UPDATED, 0, 0), None)
    assert model.request(Op.LOOKUP, 0, 0x21, 0, key)[0] == (Status.HIT, 0x7, 0x54321)
    assert model.request(Op.UPDATE, 0, 0, 0, key ^ 1)[0][0] == Status.NOT_FOUND
    assert model.counts[0x21] == 1


def test_quota_is_checked_before_present_key():
    model = CtModel(ways=8)
    _, (key,) = bucket_keys(model, 1)
    insert(model, 3, key, 0x2, 0x00111)
    set_limit(model, 3, 1)

    assert insert(model, 3, key, 0x9, 0x00999) == ((Status.REJECT_QUOTA, 0, 0), None)
    assert model.request(Op.LOOKUP, 0, 3, 0, key)[0] == (Status.HIT, 0x2, 0x00111)


# VICTIM SELECTION
def test_own_oldest_by_signed_epoch_then_lowest_way():
    model = CtModel(ways=8)
    bucket, keys = bucket_keys(model, 11)
    model.apb_write(TIMEOUT, 0x10)
    for way, epoch in enumerate((0x0001, 0xFFE8, 0x0004, 0xFFE8, 0xFFF5, 0x0002, 0x0003, 0x0005)):
        model.apb_write(EPOCH, epoch)
        insert(model, 4, keys[way])

    response, record = insert(model, 4, keys[8])
    assert response[0] == Status.INSERTED_EVICT
    assert record[4] == keys[1]
    assert model.table[bucket][1].key == keys[8]
    assert model.hands[bucket] == 0
    assert model.counts[4] == 8

    assert insert(model, 4, keys[9])[1][4] == keys[3]
    assert insert(model, 5, keys[10]) == ((Status.REJECT_FULL, 0, 0), None)


def test_clock_sweep_clears_references_and_moves_hand():
    model = CtModel(ways=8)
    bucket, keys = bucket_keys(model, 10)
    owners = (1, 2, 1, 1, 2, 1, 2, 1)
    fill(model, owners, keys)
    set_limit(model, 1, 0)
    entries = model.table[bucket]
    model.hands[bucket] = 2
    entries[5].ref = False

    response, record = insert(model, 3, keys[8])
    assert response[0] == Status.INSERTED_EVICT
    assert record == (Reason.EVICTED, 1, 1, 0x100, keys[5])
    assert [entry.ref for entry in entries] == [True, True, False, False, True, True, True, True]
    assert model.hands[bucket] == 6
    assert (model.counts[1], model.counts[3]) == (4, 1)

    # second pass
    entries[0].ref = entries[2].ref = entries[3].ref = True
    response, record = insert(model, 3, keys[9])
    assert record[4] == keys[7]
    assert [entries[way].ref for way in (0, 2, 3)] == [False, False, False]
    assert model.hands[bucket] == 0


def test_credit_ends_over_quota_for_the_next_insert():
    model = CtModel(ways=8)
    bucket, keys = bucket_keys(model, 11)
    fill(model, (1, 1, 1, 1, 2, 2, 2, 2), keys)
    set_limit(model, 1, 3)

    assert insert(model, 2, keys[8])[1][1] == 1
    assert model.counts[1] == 3
    response, record = insert(model, 2, keys[9])
    assert record[1] == 2
    assert model.counts[2] == 5
    assert insert(model, 6, keys[10])[0][0] == Status.REJECT_FULL


# AGE
def test_age_renew_remove_and_none():
    model = CtModel(ways=8)
    bucket, keys = bucket_keys(model, 3)
    model.apb_write(TIMEOUT, 0x20)
    model.apb_write(EPOCH, 0xFFF0)
    fill(model, (1, 1, 1), keys)
    model.request(Op.LOOKUP, 0, 1, 0, keys[0])

    model.apb_write(EPOCH, 0x0010)
    assert model.request(Op.AGE, 0, 0, bucket, 0)[0][0] == Status.AGE_NONE
    model.apb_write(EPOCH, 0x0011)
    assert model.request(Op.AGE, 0, 0, 0xFFF00 | bucket, 0)[0][0] == Status.RENEWED
    assert model.table[bucket][0].epoch == 0x0031
    response, record = model.request(Op.AGE, 0, 0, bucket, 0)
    assert response == (Status.AGED, 0, 0)
    assert record == (Reason.AGED, 1, 1, 0x100, keys[1])
    assert model.request(Op.AGE, 0, 0, bucket, 0)[0][0] == Status.AGED
    assert model.request(Op.AGE, 0, 0, bucket, 0)[0][0] == Status.AGE_NONE
    assert model.counts[1] == 1

    # past the wrap the entry reads as live
    model.apb_write(EPOCH, 0x0031 + 0x8001)
    assert model.request(Op.AGE, 0, 0, bucket, 0)[0][0] == Status.AGE_NONE


# REGISTERS
def test_register_rules():
    model = CtModel(ways=8)
    assert model.apb_read(TIMEOUT) == (0x100, False)
    assert model.apb_read(HASH_KEY + 16) == (0x6D5A56, False)
    assert model.apb_read(0x024) == (0, True)
    assert model.apb_write(0x024, 1)
    assert model.apb_write(STATUS, 0xFFFFFFFF)
    assert model.apb_write(QUOTA_COUNT, 1)
    assert model.apb_write(HASH_KEY, 0)
    assert model.apb_read(HASH_KEY)[0] == 0xB0D0CA2B

    model.apb_write(TIMEOUT | 0x3, 0xFFFF)
    assert model.apb_read(TIMEOUT)[0] == 0x7FFF
    model.apb_write(CTRL, 0)
    assert not model.apb_write(HASH_KEY + 16, 0xFFFFFFFF)
    assert model.apb_read(HASH_KEY + 16)[0] == 0x7FFFFF
    assert model.apb_read(STATUS)[0] == 0x2


def test_event_counters_wrap_and_clear_on_any_write():
    model = CtModel(ways=8)
    _, (key,) = bucket_keys(model, 1)
    model.events[LOOKUP_EVENTS] = 0xFFFFFFFF
    model.request(Op.LOOKUP, 0, 0, 0, key)
    insert(model, 1, key)
    model.request(Op.LOOKUP, 0, 0, 0, key)
    assert model.apb_read(LOOKUP_EVENTS)[0] == 1
    assert [model.apb_read(address)[0] for address in
            (HIT_EVENTS, INSERT_EVENTS, EVICT_EVENTS, REJECT_EVENTS, AGED_EVENTS)] == [1, 1, 0, 0, 0]

    assert not model.apb_write(HIT_EVENTS, 0)
    assert model.apb_read(HIT_EVENTS)[0] == 0


def test_flush_keeps_limits_and_key_stale_flushes():
    model = CtModel(ways=8)
    bucket, keys = bucket_keys(model, 2)
    fill(model, (1, 2), keys)
    set_limit(model, 1, 5)
    model.hands[bucket] = 3

    model.apb_write(CTRL, 0x3)
    assert model.counts[1] == model.counts[2] == 0
    assert model.limits[1] == 5
    assert model.hands[bucket] == 0
    assert model.request(Op.LOOKUP, 0, 1, 0, keys[0])[0][0] == Status.MISS

    insert(model, 1, keys[0])
    model.apb_write(CTRL, 0)
    with pytest.raises(RuntimeError):
        model.request(Op.LOOKUP, 0, 1, 0, keys[0])
    model.apb_write(HASH_KEY, 0x1234)
    assert model.apb_read(STATUS)[0] == 0x2
    model.apb_write(CTRL, 1)
    assert model.apb_read(STATUS)[0] == 0
    assert model.counts[1] == 0


# ECO POLICY
def test_eco_at_limit_takes_own_oldest():
    frozen = CtModel()
    eco = CtModel(eco=True)
    bucket, keys = bucket_keys(eco, 5)
    for model in (frozen, eco):
        fill(model, (1, 2, 1), keys[:3])
        set_limit(model, 1, 2)
        set_limit(model, 2, 0)

    assert insert(frozen, 1, keys[3])[0][0] == Status.REJECT_QUOTA
    response, record = insert(eco, 1, keys[3])
    assert response[0] == Status.INSERTED_EVICT
    assert record[4] == keys[0]
    assert eco.table[bucket][0].key == keys[3]
    assert eco.counts[1] == 2

    assert insert(eco, 1, keys[2], 0xF, 0x77)[0][0] == Status.UPDATED
    assert eco.counts[1] == 2
    assert insert(eco, 2, keys[4])[0][0] == Status.REJECT_QUOTA
    set_limit(eco, 3, 0)
    assert insert(eco, 3, keys[4])[0][0] == Status.REJECT_QUOTA


# TENANT GUARD
def guarded_pair(ways=10):
    plain = CtModel(ways=ways, eco=True)
    guarded = CtModel(ways=ways, eco=True, tenant_guard=True)
    return plain, guarded


def snapshot(model, bucket):
    return ([vars(entry).copy() for entry in model.table[bucket]], list(model.hands), list(model.counts),
            dict(model.events))


def assert_refused(model, op, tenant, key, bucket, state=0xE, action=0xEEEEE):
    before = snapshot(model, bucket)
    response, record = model.request(op, state, tenant, action, key)
    assert (response, record) == ((Status.REJECT_TENANT, 0, 0), None)
    entries, hands, counts, events = snapshot(model, bucket)
    assert (entries, hands, counts) == before[:3]
    assert events[REJECT_EVENTS] == before[3][REJECT_EVENTS] + 1
    assert {address: count for address, count in events.items() if address != REJECT_EVENTS} == \
        {address: count for address, count in before[3].items() if address != REJECT_EVENTS}


def test_tenant_guard_needs_eco():
    with pytest.raises(ValueError):
        CtModel(tenant_guard=True)
    with pytest.raises(ValueError):
        generate("basic", 1, tenant_guard=True)
    assert Status.REJECT_TENANT == 11
    assert not CtModel(eco=True).tenant_guard


def test_tenant_guard_update():
    model = CtModel(eco=True, tenant_guard=True)
    bucket, keys = bucket_keys(model, 2)
    insert(model, 1, keys[0], 0x2, 0x00111)
    insert(model, 2, keys[1], 0x3, 0x00222)

    assert_refused(model, Op.UPDATE, 2, keys[0], bucket)
    assert model.coverage["tenant guard update"] == 1
    assert model.request(Op.LOOKUP, 0, 2, 0, keys[0])[0] == (Status.HIT, 0x2, 0x00111)

    # own key and absent key as before
    assert model.request(Op.UPDATE, 0x7, 1, 0x54321, keys[0]) == ((Status.UPDATED, 0, 0), None)
    assert model.request(Op.LOOKUP, 0, 1, 0, keys[0])[0] == (Status.HIT, 0x7, 0x54321)
    assert model.request(Op.UPDATE, 0x7, 1, 0, keys[0] ^ 1)[0][0] == Status.NOT_FOUND


def test_tenant_guard_insert_below_at_and_over_limit():
    model = CtModel(eco=True, tenant_guard=True)
    bucket, keys = bucket_keys(model, 3)
    insert(model, 1, keys[0], 0x2, 0x00111)
    insert(model, 2, keys[1], 0x3, 0x00222)
    insert(model, 2, keys[2], 0x4, 0x00333)

    # below the limit
    set_limit(model, 2, 5)
    assert_refused(model, Op.INSERT, 2, keys[0], bucket)
    assert model.coverage["tenant guard insert"] == 1

    # at the limit: another tenant's key is refused, the tenant's own is updated
    set_limit(model, 2, 2)
    assert_refused(model, Op.INSERT, 2, keys[0], bucket)
    assert model.coverage["tenant guard insert at limit"] == 1
    assert insert(model, 2, keys[1], 0x9, 0x00999) == ((Status.UPDATED, 0, 0), None)
    assert model.request(Op.LOOKUP, 0, 2, 0, keys[1])[0] == (Status.HIT, 0x9, 0x00999)
    assert model.counts[2] == 2

    # over the limit: the quota step answers first
    set_limit(model, 2, 1)
    rejects = model.events[REJECT_EVENTS]
    assert insert(model, 2, keys[0]) == ((Status.REJECT_QUOTA, 0, 0), None)
    assert insert(model, 2, keys[1]) == ((Status.REJECT_QUOTA, 0, 0), None)
    assert model.events[REJECT_EVENTS] == rejects + 2
    assert model.request(Op.LOOKUP, 0, 1, 0, keys[0])[0] == (Status.HIT, 0x2, 0x00111)
    assert (model.counts[1], model.counts[2]) == (1, 2)


def test_tenant_guard_own_present_key_still_updated():
    plain, guarded = guarded_pair()
    bucket, keys = bucket_keys(guarded, 1)
    for model in (plain, guarded):
        insert(model, 4, keys[0], 0x1, 0x00100)
        assert insert(model, 4, keys[0], 0x5, 0x00500) == ((Status.UPDATED, 0, 0), None)
        assert model.request(Op.UPDATE, 0x6, 4, 0x00600, keys[0]) == ((Status.UPDATED, 0, 0), None)
    assert snapshot(plain, bucket) == snapshot(guarded, bucket)


def test_tenant_guard_refusal_changes_nothing():
    model = CtModel(ways=8, eco=True, tenant_guard=True)
    bucket, keys = bucket_keys(model, 8)
    model.apb_write(TIMEOUT, 0x10)
    fill(model, (1, 2, 1, 2, 1, 2, 1, 2), keys)
    entries = model.table[bucket]
    model.hands[bucket] = 5
    entries[2].ref = False
    entries[2].age = True
    entries[4].ref = False
    set_limit(model, 1, 0)                  # tenant 1 over quota, its entries CLOCK candidates
    model.apb_write(EPOCH, 0x0011)          # every entry expired

    assert_refused(model, Op.UPDATE, 2, keys[2], bucket)
    assert_refused(model, Op.INSERT, 2, keys[4], bucket)
    assert_refused(model, Op.INSERT, 3, keys[4], bucket)
    assert_refused(model, Op.UPDATE, 1, keys[3], bucket)

    # the next operations on the bucket see the table as it was
    assert model.request(Op.AGE, 0, 0, bucket, 0) == ((Status.AGED, 0, 0),
                                                       (Reason.AGED, 1, 1, 0x100, keys[0]))
    assert model.request(Op.AGE, 0, 0, bucket, 0) == ((Status.AGED, 0, 0),
                                                       (Reason.AGED, 2, 1, 0x100, keys[1]))
    assert model.request(Op.AGE, 0, 0, bucket, 0)[0][0] == Status.RENEWED
    assert entries[2].ref is False


def test_tenant_guard_lookup_and_age_unchanged():
    plain, guarded = guarded_pair()
    bucket, keys = bucket_keys(guarded, 2)
    for model in (plain, guarded):
        model.apb_write(TIMEOUT, 0x10)
        insert(model, 1, keys[0], 0x2, 0x00111)
        insert(model, 1, keys[1], 0x3, 0x00222)
        assert model.request(Op.LOOKUP, 0, 9, 0, keys[0]) == ((Status.HIT, 0x2, 0x00111), None)
        model.apb_write(EPOCH, 0x0011)
        assert model.request(Op.AGE, 0, 7, bucket, keys[1])[0][0] == Status.RENEWED
        assert model.request(Op.AGE, 0, 7, bucket, keys[0])[0][0] == Status.AGED
        assert model.request(Op.AGE, 0, 7, bucket, keys[0])[0][0] == Status.AGE_NONE
    assert snapshot(plain, bucket) == snapshot(guarded, bucket)
    assert plain.coverage == guarded.coverage


def test_tenant_guard_off_keeps_cross_tenant_updates():
    for model in (CtModel(eco=True), CtModel()):
        bucket, keys = bucket_keys(model, 1)
        insert(model, 1, keys[0], 0x2, 0x00111)
        assert model.request(Op.UPDATE, 0x7, 2, 0x00777, keys[0]) == ((Status.UPDATED, 0, 0), None)
        assert insert(model, 3, keys[0], 0x8, 0x00888) == ((Status.UPDATED, 0, 0), None)
        assert model.request(Op.LOOKUP, 0, 1, 0, keys[0])[0] == (Status.HIT, 0x8, 0x00888)
        assert model.table[bucket][0].tenant == 1
        assert model.counts[1:4] == [1, 0, 0]
        assert model.events[REJECT_EVENTS] == 0
        assert "REJECT_TENANT" not in model.coverage


@pytest.mark.parametrize("scenario, seed", [("basic", 1), ("quota", 2), ("age", 3)])
def test_tenant_guard_vectors(scenario, seed):
    text, summary = generate(scenario, seed, 10, True, f"{scenario}.vec", tenant_guard=True)
    lines = text.splitlines()
    assert lines[0].endswith(f"scenario {scenario}, seed {seed}, WAYS 10, ECO policy, tenant guard")
    assert lines[1] == (f"# python3 model/make_vectors.py --seed {seed} --eco --tenant-guard "
                        f"--out tests/cases/{scenario}.vec")
    assert summary["status"]["REJECT_TENANT"] > 0
    assert summary["status"]["UPDATED"] > 0
    body = lines[2:]
    assert body == replay([line for line in body if line[0] in "RWQ"], 10, True, True)

    unguarded = generate(scenario, seed, 10, True, f"{scenario}.vec")[1]
    assert "REJECT_TENANT" not in unguarded["status"]


# VECTOR FILES
LINE_FORMATS = {
    "R": r"R [0-3] [0-9a-f] [0-9a-f]{2} [0-9a-f]{5} [0-9a-f]{36}",
    "P": r"P [0-9a-f] [0-9a-f] [0-9a-f]{5}",
    "S": r"S [0-2] [0-9a-f]{2} [0-9a-f] [0-9a-f]{5} [0-9a-f]{36}",
    "W": r"W [0-9a-f]{3} [0-9a-f]{8}",
    "Q": r"Q [0-9a-f]{3} [0-9a-f]{8}",
    "E": r"E",
}


def replay(lines, ways, eco, tenant_guard=False):
    model = CtModel(ways=ways, eco=eco, tenant_guard=tenant_guard)
    expected = []
    for line in lines:
        fields = line.split()
        values = [int(field, 16) for field in fields[1:]]
        if fields[0] == "R":
            expected.append(line)
            (status, state, action), record = model.request(*values)
            expected.append(f"P {status:01x} {state:01x} {action:05x}")
            if record is not None:
                reason, tenant, state, action, key = record
                expected.append(f"S {reason:01x} {tenant:02x} {state:01x} {action:05x} {key:036x}")
        elif fields[0] == "W":
            expected.append(line)
            model.apb_write(*values)
        elif fields[0] == "Q":
            expected.append(f"Q {values[0]:03x} {model.apb_read(values[0])[0]:08x}")
    return expected + ["E"]


@pytest.mark.parametrize("path", CASES, ids=[path.name for path in CASES])
def test_vector_file(path):
    text = path.read_text()
    lines = text.splitlines()
    header = [line for line in lines if line.startswith("#")]
    body = lines[len(header):]
    assert lines[:len(header)] == header and header
    for line in body:
        assert re.fullmatch(LINE_FORMATS.get(line[:1], "$^"), line), line
    assert body[-1] == "E" and body.count("E") == 1
    assert sum(line.startswith("R") for line in body) <= 3000

    found = re.search(r"scenario (\w+), seed (\d+), WAYS (\d+), (frozen|ECO) policy(, tenant guard)?",
                      header[0])
    scenario, seed, ways, policy, guard = found.groups()
    eco = policy == "ECO"
    guard = guard is not None
    assert body == replay([line for line in body if line[0] in "RWQ"], int(ways), eco, guard)
    assert generate(scenario, int(seed), int(ways), eco, path.name, tenant_guard=guard)[0] == text


def test_vector_files_present():
    assert {path.stem for path in CASES} >= {"basic", "quota", "age"}
