#!/usr/bin/env python3
import argparse
import json
import random
import sys
from collections import Counter
from dataclasses import dataclass
from pathlib import Path

from ct_model import (
    AGED_EVENTS, BUCKETS, CTRL, CTRL_ENABLE, CTRL_FLUSH, EPOCH, EPOCH_MASK, EVENT_COUNTERS, HASH_KEY,
    HASH_KEY_WORDS, HIT_EVENTS, INSERT_EVENTS, QUOTA_COUNT, QUOTA_INDEX, QUOTA_LIMIT, STATUS, TIMEOUT,
    CtModel, Op, Reason, Status,
)

REGISTERS = (CTRL, STATUS, EPOCH, TIMEOUT, *(HASH_KEY + 4 * n for n in range(HASH_KEY_WORDS)),
             QUOTA_INDEX, QUOTA_LIMIT, QUOTA_COUNT, *EVENT_COUNTERS)
UNMAPPED = (0x024, 0x028, 0x02C, 0x03C, 0x058, 0x100, 0xFFC)


@dataclass
class Flow:
    key: int
    tenant: int


def flow_key(rng):
    vni = rng.getrandbits(24)
    zone = rng.getrandbits(16)
    source = rng.getrandbits(32)
    destination = rng.getrandbits(32)
    source_port = rng.getrandbits(16)
    destination_port = rng.choice((22, 53, 80, 443, 4789, rng.getrandbits(16)))
    protocol = rng.choice((1, 6, 6, 17))
    key = vni
    for width, value in ((16, zone), (32, source), (32, destination), (16, source_port),
                         (16, destination_port), (8, protocol)):
        key = (key << width) | value
    return key


def find_keys(model, buckets, per_bucket, rng):
    found = {bucket: [] for bucket in buckets}
    seen = set()
    while any(len(keys) < per_bucket for keys in found.values()):
        key = flow_key(rng)
        bucket = model.hash(key)
        if bucket in found and len(found[bucket]) < per_bucket and key not in seen:
            found[bucket].append(key)
            seen.add(key)
    return found


def make_pools(model, buckets, per_bucket, tenants, rng):
    keys = find_keys(model, buckets, per_bucket, rng)
    return {bucket: [Flow(key, rng.choice(tenants)) for key in keys[bucket]] for bucket in buckets}


# FILE WRITER
class VectorWriter:
    def __init__(self, model, rng):
        self.model = model
        self.rng = rng
        self.lines = []
        self.requests = 0
        self.status = Counter()
        self.records = Counter()
        self.apb = Counter({"writes": 0, "write errors": 0, "reads": 0, "read errors": 0})

    def request(self, op, state, tenant, action, key):
        (status, state_out, action_out), record = self.model.request(op, state, tenant, action, key)
        self.lines.append(f"R {op:01x} {state:01x} {tenant:02x} {action:05x} {key:036x}")
        self.lines.append(f"P {status:01x} {state_out:01x} {action_out:05x}")
        if record is not None:
            reason, record_tenant, record_state, record_action, record_key = record
            self.lines.append(f"S {reason:01x} {record_tenant:02x} {record_state:01x} "
                              f"{record_action:05x} {record_key:036x}")
            self.records[Reason(reason).name] += 1
        self.requests += 1
        self.status[Status(status).name] += 1
        return Status(status)

    def lookup(self, key, tenant=None):
        if tenant is None:
            tenant = self.rng.getrandbits(8)
        return self.request(Op.LOOKUP, self.rng.getrandbits(4), tenant, self.rng.getrandbits(20), key)

    def insert(self, key, tenant):
        return self.request(Op.INSERT, self.rng.getrandbits(4), tenant, self.rng.getrandbits(20), key)

    # The tenant of an UPDATE is random. Under the tenant guard a random tenant would nearly always
    # be refused, so an UPDATE of a present key goes out as the entry's own tenant when own is set
    # or the random tenant is odd, and a tenant given by the caller goes out as it is. With the
    # guard off, the draws and the fields are those of the locked files, and own is ignored.
    def update(self, key, own=False, tenant=None):
        state = self.rng.getrandbits(4)
        drawn = self.rng.getrandbits(8)
        action = self.rng.getrandbits(20)
        if tenant is None:
            tenant = drawn
            owner = self.owner(key)
            if self.model.tenant_guard and owner is not None and (own or drawn & 1):
                tenant = owner
        return self.request(Op.UPDATE, state, tenant, action, key)

    def owner(self, key):
        bucket = self.model.hash(key)
        way = self.model.find(bucket, key)
        return None if way is None else self.model.table[bucket][way].tenant

    # Key, tenant, state and the upper action bits are don't-care for AGE, so they are random.
    def age(self, bucket):
        action = (self.rng.getrandbits(12) << 8) | bucket
        return self.request(Op.AGE, self.rng.getrandbits(4), self.rng.getrandbits(8), action,
                            flow_key(self.rng))

    def age_until_none(self, bucket):
        for _ in range(self.model.ways + 1):
            if self.age(bucket) == Status.AGE_NONE:
                return
        raise RuntimeError(f"bucket {bucket} still ages after {self.model.ways + 1} AGE requests")

    def write(self, address, data):
        error = self.model.apb_write(address, data)
        self.lines.append(f"W {address:03x} {data:08x}")
        self.apb["writes"] += 1
        self.apb["write errors"] += error

    def read(self, address):
        data, error = self.model.apb_read(address)
        self.lines.append(f"Q {address:03x} {data:08x}")
        self.apb["reads"] += 1
        self.apb["read errors"] += error
        return data

    def set_limit(self, tenant, limit):
        self.write(QUOTA_INDEX, tenant)
        self.write(QUOTA_LIMIT, limit)

    def read_quota(self, tenants):
        for tenant in tenants:
            self.write(QUOTA_INDEX, tenant)
            self.read(QUOTA_LIMIT)
            self.read(QUOTA_COUNT)

    def read_events(self):
        for address in EVENT_COUNTERS:
            self.read(address)

    def advance_epoch(self, step):
        self.write(EPOCH, (self.model.epoch + step) & EPOCH_MASK)

    def resident(self, buckets, predicate):
        return [entry for bucket in buckets for entry in self.model.table[bucket]
                if entry.valid and predicate(entry)]

    def summary(self):
        return {
            "requests": self.requests,
            "status": {status.name: self.status[status.name] for status in Status
                       if status != Status.REJECT_TENANT or self.model.tenant_guard},
            "records": {reason.name: self.records[reason.name] for reason in Reason},
            "apb": dict(self.apb),
            "model": {name: count for name, count in sorted(self.model.coverage.items())
                      if name not in Status.__members__},
        }


# MIXED TRAFFIC
def mixed_traffic(out, pools, requests, weights, fresh=0.1, epoch_every=0, epoch_steps=(1, 3)):
    rng = out.rng
    buckets = list(pools)
    for number in range(requests):
        if epoch_every and number % epoch_every == epoch_every - 1:
            out.advance_epoch(rng.randint(*epoch_steps))

        op = rng.choices(list(Op), weights)[0]
        bucket = rng.choice(buckets)
        flow = rng.choice(pools[bucket])
        if op == Op.LOOKUP:
            key = flow_key(rng) if rng.random() < fresh else flow.key
            out.lookup(key, flow.tenant)
        elif op == Op.INSERT:
            tenant = flow.tenant if rng.random() < 0.9 else rng.choice([f.tenant for f in pools[bucket]])
            out.insert(flow.key, tenant)
        elif op == Op.UPDATE:
            out.update(flow_key(rng) if rng.random() < fresh else flow.key)
        else:
            out.age(rng.randrange(BUCKETS) if rng.random() < fresh else bucket)


# SCENARIO BASIC
def basic(out):
    model = out.model
    rng = out.rng

    # reset values
    for address in REGISTERS:
        out.read(address)
    for address in UNMAPPED:
        out.read(address)

    # access rules
    out.write(STATUS, 0xFFFFFFFF)
    out.read(STATUS)
    out.write(QUOTA_COUNT, 0x00001234)
    out.read(QUOTA_COUNT)
    out.write(HASH_KEY + 8, 0x12345678)
    out.read(HASH_KEY + 8)
    for address in UNMAPPED[:3]:
        out.write(address, 0xFFFFFFFF)
        out.read(address)
    out.write(EPOCH, 0xABCD1234)
    out.read(EPOCH)
    out.write(TIMEOUT, 0xFFFFFFFF)
    out.read(TIMEOUT)
    out.write(QUOTA_INDEX, 0x000001FF)
    out.read(QUOTA_INDEX)
    out.write(QUOTA_LIMIT, 0xA5A50010)
    out.read(QUOTA_LIMIT)
    out.write(QUOTA_LIMIT, 0x0000FFFF)
    out.write(CTRL, 0xFFFFFFFD)
    out.read(CTRL)
    out.write(EPOCH, 0)
    out.write(TIMEOUT, 0x10)

    # traffic over four buckets
    tenants = (1, 2, 3, 4, 5, 6)
    pools = make_pools(model, rng.sample(range(BUCKETS), 4), 14, tenants, rng)
    mixed_traffic(out, pools, 300, (30, 40, 15, 15), epoch_every=15, epoch_steps=(2, 5))
    out.read_quota(tenants)
    out.read_events()

    # counters clear on any write
    out.write(HIT_EVENTS, 0)
    out.write(INSERT_EVENTS, 0xFFFFFFFF)
    out.write(AGED_EVENTS, 0x00000001)
    out.read_events()

    # lowered limits
    out.set_limit(2, 1)
    out.set_limit(3, model.counts[3])
    mixed_traffic(out, pools, 150, (30, 40, 15, 15), epoch_every=15, epoch_steps=(2, 5))
    out.read_quota(tenants)

    # flush keeps limits
    out.write(CTRL, CTRL_ENABLE | CTRL_FLUSH)
    for flow in rng.sample([flow for pool in pools.values() for flow in pool], 8):
        out.lookup(flow.key, flow.tenant)
    out.read(STATUS)
    out.read_quota(tenants)
    for tenant in (2, 3):
        out.set_limit(tenant, 0xFFFF)

    # KEY_STALE cleared by a plain flush
    out.write(CTRL, 0)
    out.write(HASH_KEY, model.hash_key & 0xFFFFFFFF)
    out.read(STATUS)
    out.write(CTRL, CTRL_FLUSH)
    out.read(QUOTA_COUNT)
    out.read(STATUS)
    out.read(CTRL)
    out.write(CTRL, CTRL_ENABLE)

    # refill before the key change
    mixed_traffic(out, pools, 60, (20, 60, 10, 10))
    old_flows = [flow for pool in pools.values() for flow in pool]

    # new hash key
    out.write(CTRL, 0)
    for word in range(HASH_KEY_WORDS - 1):
        out.write(HASH_KEY + 4 * word, rng.getrandbits(32))
    out.write(HASH_KEY + 16, 0xFF800000 | rng.getrandbits(32))
    for word in range(HASH_KEY_WORDS):
        out.read(HASH_KEY + 4 * word)
    out.read(STATUS)
    out.write(CTRL, CTRL_ENABLE)
    for flow in rng.sample(old_flows, 6):
        out.lookup(flow.key, flow.tenant)
    out.read(STATUS)
    out.read_quota(tenants)

    # traffic under the new key
    pools = make_pools(model, rng.sample(range(BUCKETS), 3), 14, tenants, rng)
    mixed_traffic(out, pools, 150, (30, 40, 15, 15), epoch_every=20)
    out.read_quota(tenants)
    out.read_events()


# SCENARIO QUOTA
def quota(out):
    model = out.model
    rng = out.rng
    heavy = (1, 2, 3)
    light = (4, 5, 6)
    tenants = heavy + light

    out.write(TIMEOUT, 0x40)
    out.write(EPOCH, 0x0100)

    # buckets filled by the heavy tenants
    buckets = rng.sample(range(BUCKETS), 6)
    keys = find_keys(model, buckets, 48, rng)
    pools = {}
    for bucket in buckets:
        pools[bucket] = [Flow(key, heavy[n % 3] if n < 12 else rng.choice(light))
                         for n, key in enumerate(keys[bucket])]
        for flow in pools[bucket][:model.ways]:
            out.insert(flow.key, flow.tenant)
        out.advance_epoch(2)
    out.read_quota(tenants)

    # one over quota, then at its limit after one eviction
    first = buckets[0]
    out.set_limit(1, model.counts[1] - 1)
    newcomers = [flow for flow in pools[first] if flow.tenant == 4]
    out.insert(newcomers[0].key, 4)
    out.insert(newcomers[1].key, 4)
    stranger = next(flow for flow in pools[first] if flow.tenant not in (1, 2, 3, 4))
    out.insert(stranger.key, stranger.tenant)
    out.read_quota((1, 4))

    # several tenants over quota
    out.set_limit(1, 10)
    out.set_limit(2, 4)
    out.set_limit(3, 0)
    out.read_quota(tenants)

    # insert pressure with references
    for number in range(700):
        if number % 100 == 99:
            out.read_quota(tenants)
        if number % 50 == 25:
            bucket = rng.choice(buckets)
            over = out.resident([bucket], lambda entry: model.over_quota(entry.tenant))
            if over:
                for entry in over:
                    out.lookup(entry.key, entry.tenant)
                flow = rng.choice([flow for flow in pools[bucket] if flow.tenant in light])
                out.insert(flow.key, flow.tenant)
                continue

        choice = rng.random()
        bucket = rng.choice(buckets)
        if choice < 0.55:
            flow = rng.choice([flow for flow in pools[bucket] if flow.tenant in light])
            out.insert(flow.key, flow.tenant)
        elif choice < 0.8:
            over = out.resident([bucket], lambda entry: model.over_quota(entry.tenant))
            entry = rng.choice(over) if over else None
            out.lookup(entry.key if entry else rng.choice(pools[bucket]).key, rng.choice(tenants))
        elif choice < 0.9:
            flow = rng.choice(pools[bucket][:12])
            out.insert(flow.key, flow.tenant)
        else:
            flow = rng.choice(pools[bucket])
            out.update(flow.key)
        if number % 40 == 39:
            out.advance_epoch(1)
    out.read_quota(tenants)
    out.read_events()

    # present key at the limit
    resident = out.resident(buckets, lambda entry: entry.tenant == 5)
    out.set_limit(5, model.counts[5])
    out.insert(resident[0].key, 5)
    out.update(resident[0].key, own=True)
    out.lookup(resident[0].key, 5)
    absent = next(flow for bucket in buckets for flow in pools[bucket]
                  if flow.tenant == 5 and model.find(bucket, flow.key) is None)
    out.insert(absent.key, 5)
    out.read_quota((5,))

    # own oldest with no tenant over quota
    for tenant in tenants:
        out.set_limit(tenant, 0xFFFF)
    for number in range(300):
        if number % 10 == 9:
            out.advance_epoch(rng.randint(1, 3))
        bucket = rng.choice(buckets)
        flow = rng.choice(pools[bucket])
        choice = rng.random()
        if choice < 0.6:
            out.insert(flow.key, flow.tenant)
        elif choice < 0.8:
            out.update(flow.key)
        else:
            out.lookup(flow.key, flow.tenant)
    out.read_quota(tenants)

    # edge tenants
    out.set_limit(0, 0)
    out.insert(pools[buckets[1]][0].key, 0)
    out.insert(pools[buckets[2]][0].key, 255)
    out.lookup(pools[buckets[2]][0].key, 255)
    out.read_quota((0, 255))
    out.set_limit(0, 0xFFFF)

    if model.tenant_guard:
        tenant_guard(out, buckets, tenants)

    # flush keeps limits
    out.set_limit(6, 3)
    out.write(CTRL, CTRL_ENABLE | CTRL_FLUSH)
    out.read_quota(tenants + (255,))

    # fairness under changing limits
    tenants = tuple(range(1, 9))
    for bucket in buckets:
        for flow in pools[bucket]:
            flow.tenant = rng.choice(tenants)
    for tenant in tenants:
        out.set_limit(tenant, rng.randint(4, 12))
    for number in range(800):
        if number % 150 == 149:
            for tenant in rng.sample(tenants, 2):
                out.set_limit(tenant, max(0, model.counts[tenant] - rng.randint(1, 4)))
            out.set_limit(rng.choice(tenants), 0xFFFF)
            out.read_quota(tenants)
        if number % 20 == 19:
            out.advance_epoch(rng.randint(2, 8))
        bucket = rng.choice(buckets)
        choice = rng.random()
        if choice < 0.5:
            flow = rng.choice(pools[bucket])
            out.insert(flow.key, flow.tenant)
        elif choice < 0.8:
            live = out.resident([bucket], lambda entry: True)
            key = rng.choice(live).key if live and rng.random() < 0.8 else rng.choice(pools[bucket]).key
            out.lookup(key, rng.choice(tenants))
        elif choice < 0.9:
            out.update(rng.choice(pools[bucket]).key)
        else:
            out.age(bucket)
    out.read_quota(tenants)
    out.read_events()


# TENANT GUARD
# Another tenant's present key, refused at, over and below the limit. Each refusal is followed on
# the same bucket by an operation that must see no write from it: a LOOKUP that reads the old state
# and action, and an AGE that finds the entry expired.
def tenant_guard(out, buckets, tenants):
    model = out.model
    tenant = max(tenants, key=lambda tenant: (model.counts[tenant], tenant))
    entry = out.resident(buckets, lambda entry: entry.tenant != tenant)[0]
    key = entry.key
    bucket = model.hash(key)

    # at the limit
    out.set_limit(tenant, model.counts[tenant])
    out.insert(key, tenant)
    out.lookup(key, tenant)
    out.update(key, tenant=tenant)
    out.lookup(key, entry.tenant)
    own = out.resident([bucket], lambda entry: entry.tenant == tenant)
    if own:
        out.insert(own[0].key, tenant)

    # over the limit
    out.set_limit(tenant, max(model.counts[tenant], 1) - 1)
    out.insert(key, tenant)
    out.lookup(key, tenant)

    # below the limit, then the owner's update goes through
    out.set_limit(tenant, model.counts[tenant] + 1)
    out.insert(key, tenant)
    out.update(key, own=True)
    out.lookup(key, tenant)
    out.read_quota((tenant, entry.tenant))

    # a refusal renews nothing
    out.write(EPOCH, (entry.epoch + 1) & EPOCH_MASK)
    out.update(key, tenant=tenant)
    out.insert(key, tenant)
    out.age_until_none(bucket)
    out.read_quota((tenant, entry.tenant))
    out.set_limit(tenant, 0xFFFF)
    out.read_events()


# SCENARIO AGE
def age(out):
    model = out.model
    rng = out.rng
    buckets = rng.sample(range(BUCKETS), 12)
    keys = find_keys(model, buckets, 40, rng)

    # expiry edge, renew and remove
    bucket = buckets[0]
    out.write(TIMEOUT, 0x10)
    out.write(EPOCH, 0x0100)
    for key in keys[bucket][:3]:
        out.insert(key, 1)
    out.age(bucket)
    out.write(EPOCH, 0x0110)
    out.age(bucket)
    out.write(EPOCH, 0x0111)
    out.lookup(keys[bucket][0], 1)
    out.age_until_none(bucket)
    out.read_quota((1,))

    # UPDATE keeps the age bit
    bucket = buckets[1]
    out.write(EPOCH, 0x0200)
    out.insert(keys[bucket][0], 2)
    out.insert(keys[bucket][1], 2)
    out.update(keys[bucket][0], own=True)
    out.lookup(keys[bucket][1], 2)
    out.update(keys[bucket][1], own=True)
    out.write(EPOCH, 0x0211)
    out.age_until_none(bucket)
    out.write(EPOCH, 0x0222)
    out.age_until_none(bucket)
    out.read_quota((2,))

    # INSERT of a present key renews it
    out.insert(keys[bucket][2], 2)
    out.write(EPOCH, 0x0230)
    out.insert(keys[bucket][2], 2)
    out.write(EPOCH, 0x0238)
    out.age(bucket)
    out.write(EPOCH, 0x0241)
    out.age(bucket)

    # timeout epoch wraps
    bucket = buckets[2]
    out.write(EPOCH, 0xFFF0)
    out.write(TIMEOUT, 0x20)
    for key in keys[bucket][:4]:
        out.insert(key, 3)
    for epoch in (0xFFFF, 0x0005, 0x0010, 0x0011):
        out.write(EPOCH, epoch)
        out.age(bucket)
    out.age_until_none(bucket)

    # own oldest across the wrap
    bucket = buckets[3]
    out.write(TIMEOUT, 0x0008)
    for way, key in enumerate(keys[bucket][:model.ways]):
        out.write(EPOCH, (0xFFF0 + 3 * way) & EPOCH_MASK)
        out.insert(key, 4)
    out.update(keys[bucket][2], own=True)
    out.update(keys[bucket][3], own=True)
    for key in keys[bucket][model.ways:model.ways + 6]:
        out.insert(key, 4)
    out.insert(keys[bucket][model.ways + 6], 5)
    out.read_quota((4, 5))

    # TIMEOUT limits
    out.write(TIMEOUT, 0xFFFF)
    out.read(TIMEOUT)
    out.write(TIMEOUT, 0x8000)
    out.read(TIMEOUT)
    bucket = buckets[4]
    out.write(EPOCH, 0x4000)
    out.insert(keys[bucket][0], 6)
    out.age(bucket)
    out.write(EPOCH, 0x4001)
    out.age(bucket)
    out.write(TIMEOUT, 0x7FFF)
    out.insert(keys[bucket][1], 6)
    out.write(EPOCH, 0xC000)
    out.age(bucket)
    out.write(EPOCH, 0xC001)
    out.age(bucket)

    # far past expiry reads live again
    bucket = buckets[5]
    out.write(TIMEOUT, 0x10)
    out.write(EPOCH, 0x1000)
    out.insert(keys[bucket][0], 7)
    out.insert(keys[bucket][1], 7)
    out.write(EPOCH, 0x1010 + 0x8001)
    out.age(bucket)
    out.write(EPOCH, 0x1010 + 0x8000)
    out.age_until_none(bucket)
    out.read_quota((6, 7))

    # random traffic with age sweeps
    tenants = (1, 2, 3, 4, 5)
    pools = {bucket: [Flow(key, rng.choice(tenants)) for key in keys[bucket][:10]]
             for bucket in buckets[6:12]}
    out.write(EPOCH, 0xFF80)
    out.write(TIMEOUT, 0x18)
    for round_number in range(100):
        if round_number % 25 == 12:
            out.write(TIMEOUT, rng.choice((0x0, 0x8, 0x18, 0x40)))
        mixed_traffic(out, pools, 10, (40, 35, 15, 10), fresh=0.05)
        out.advance_epoch(rng.randint(1, 4))
        if round_number % 5 == 4:
            for bucket in pools:
                out.age_until_none(bucket)
        if round_number % 20 == 19:
            out.read_quota(tenants)
    out.read_events()


SCENARIOS = {"basic": basic, "quota": quota, "age": age}


def generate(scenario, seed, ways=10, eco=False, name=None, tenant_guard=False):
    model = CtModel(ways=ways, eco=eco, tenant_guard=tenant_guard)
    out = VectorWriter(model, random.Random(seed))
    SCENARIOS[scenario](out)

    name = name or f"{scenario}.vec"
    options = f"--seed {seed}"
    if Path(name).stem != scenario:
        options += f" --scenario {scenario}"
    if ways != 10:
        options += f" --ways {ways}"
    if eco:
        options += " --eco"
    if tenant_guard:
        options += " --tenant-guard"
    header = [
        f"# generator model/make_vectors.py, scenario {scenario}, seed {seed}, WAYS {ways}, "
        f"{'ECO' if eco else 'frozen'} policy{', tenant guard' if tenant_guard else ''}",
        f"# python3 model/make_vectors.py {options} --out tests/cases/{name}",
    ]
    return "\n".join(header + out.lines + ["E"]) + "\n", out.summary()


def main():
    parser = argparse.ArgumentParser(description="Write a test vector file from the reference model.")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--scenario", choices=sorted(SCENARIOS),
                        help="defaults to the name of the output file")
    parser.add_argument("--ways", type=int, default=10)
    parser.add_argument("--eco", action="store_true", help="insert policy after the ECO")
    parser.add_argument("--tenant-guard", action="store_true",
                        help="refuse updates of another tenant's key (release 1.2 metal); needs --eco")
    args = parser.parse_args()
    if args.tenant_guard and not args.eco:
        parser.error("--tenant-guard needs --eco")

    scenario = args.scenario or args.out.stem
    if scenario not in SCENARIOS:
        parser.error(f"no scenario named {scenario}; give --scenario")

    text, summary = generate(scenario, args.seed, args.ways, args.eco, args.out.name, args.tenant_guard)
    args.out.write_text(text)
    print(json.dumps({"file": str(args.out), **summary}, indent=1))
    return 0


if __name__ == "__main__":
    sys.exit(main())
