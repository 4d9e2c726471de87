from collections import Counter
from dataclasses import dataclass
from enum import IntEnum

# SIZES AND RESET VALUES
BUCKETS = 256
TENANTS = 256
KEY_BITS = 144
KEY_MASK = (1 << KEY_BITS) - 1
HASH_KEY_RESET = 0x6D5A56DA_255B0EC2_4167253D_43A38FB0_D0CA2B
HASH_KEY_MASK = (1 << 151) - 1          # bit 151 reads zero
EPOCH_MASK = 0xFFFF
TIMEOUT_MASK = 0x7FFF
TIMEOUT_RESET = 0x0100
LIMIT_MASK = 0xFFFF
WORD_MASK = 0xFFFF_FFFF


class Op(IntEnum):
    LOOKUP = 0
    INSERT = 1
    UPDATE = 2
    AGE = 3


class Status(IntEnum):
    HIT = 0
    MISS = 1
    INSERTED = 2
    INSERTED_EVICT = 3
    UPDATED = 4
    NOT_FOUND = 5
    REJECT_QUOTA = 6
    REJECT_FULL = 7
    AGED = 8
    RENEWED = 9
    AGE_NONE = 10
    REJECT_TENANT = 11


class Reason(IntEnum):
    MISS = 0
    EVICTED = 1
    AGED = 2


# REGISTER MAP
CTRL = 0x000
STATUS = 0x004
EPOCH = 0x008
TIMEOUT = 0x00C
HASH_KEY = 0x010                        # HASH_KEY0, four words more at steps of 4
QUOTA_INDEX = 0x030
QUOTA_LIMIT = 0x034
QUOTA_COUNT = 0x038
LOOKUP_EVENTS = 0x040
HIT_EVENTS = 0x044
INSERT_EVENTS = 0x048
EVICT_EVENTS = 0x04C
REJECT_EVENTS = 0x050
AGED_EVENTS = 0x054

HASH_KEY_WORDS = 5
EVENT_COUNTERS = (LOOKUP_EVENTS, HIT_EVENTS, INSERT_EVENTS, EVICT_EVENTS, REJECT_EVENTS, AGED_EVENTS)

CTRL_ENABLE = 0x1
CTRL_FLUSH = 0x2
STATUS_BUSY = 0x1
STATUS_KEY_STALE = 0x2

# EVENT COUNTER SOURCES
EVENT_SOURCES = {
    HIT_EVENTS: {Status.HIT},
    INSERT_EVENTS: {Status.INSERTED, Status.INSERTED_EVICT},
    EVICT_EVENTS: {Status.INSERTED_EVICT},
    REJECT_EVENTS: {Status.REJECT_QUOTA, Status.REJECT_FULL, Status.REJECT_TENANT},
    AGED_EVENTS: {Status.AGED},
}


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


@dataclass
class Entry:
    key: int = 0
    tenant: int = 0
    state: int = 0
    epoch: int = 0                      # timeout epoch
    action: int = 0
    valid: bool = False
    ref: bool = False
    age: bool = False


class CtModel:
    # eco: the quota rule of the ECO release. tenant_guard: on top of it, an UPDATE or an INSERT
    # past its quota step whose key is held by another tenant is refused with REJECT_TENANT
    # (release 1.2 metal version).
    def __init__(self, ways=10, eco=False, tenant_guard=False):
        if not 6 <= ways <= 10:
            raise ValueError(f"WAYS must be 6 to 10, not {ways}")
        if tenant_guard and not eco:
            raise ValueError("the tenant guard exists only with the ECO policy")
        self.ways = ways
        self.eco = eco
        self.tenant_guard = tenant_guard
        self.coverage = Counter()
        self.reset()

    # RESET AND FLUSH
    def reset(self):
        self.enable = True
        self.key_stale = False
        self.epoch = 0
        self.timeout = TIMEOUT_RESET
        self.hash_key = HASH_KEY_RESET
        self.quota_index = 0
        self.events = {address: 0 for address in EVENT_COUNTERS}
        self.limits = [LIMIT_MASK] * TENANTS
        self.flush()

    def flush(self):
        self.table = [[Entry() for _ in range(self.ways)] for _ in range(BUCKETS)]
        self.hands = [0] * BUCKETS
        self.counts = [0] * TENANTS

        # Every flush clears KEY_STALE, also one started by CTRL.FLUSH, because
        # the table no longer holds entries placed under the old hash key.
        self.key_stale = False

    # HASH
    def hash(self, key):
        bucket = 0
        for bit in range(8):
            window = (self.hash_key >> bit) & KEY_MASK
            bucket |= ((key & window).bit_count() & 1) << bit
        return bucket

    # QUOTA
    def over_quota(self, tenant):
        return self.counts[tenant] > self.limits[tenant]

    def _charge(self, tenant):
        self.counts[tenant] += 1

    def _credit(self, tenant):
        self.counts[tenant] -= 1

    # REQUESTS
    def request(self, op, state, tenant, action, key):
        if not self.enable:
            raise RuntimeError("a request is never accepted while CTRL.ENABLE is 0")
        if not (0 <= op <= 3 and 0 <= state <= 0xF and 0 <= tenant <= 0xFF
                and 0 <= action <= 0xFFFFF and 0 <= key <= KEY_MASK):
            raise ValueError("request field out of range")

        if op == Op.LOOKUP:
            status, response_fields, record = self._lookup(state, tenant, action, key)
        elif op == Op.INSERT:
            status, response_fields, record = self._insert(state, tenant, action, key)
        elif op == Op.UPDATE:
            status, response_fields, record = self._update(state, tenant, action, key)
        else:
            status, response_fields, record = self._age(action & 0xFF)

        if op == Op.LOOKUP:
            self._count(LOOKUP_EVENTS)
        for address, sources in EVENT_SOURCES.items():
            if status in sources:
                self._count(address)
        self.coverage[status.name] += 1

        return (int(status), *response_fields), record

    def _count(self, address):
        self.events[address] = (self.events[address] + 1) & WORD_MASK

    def find(self, bucket, key):
        for way, entry in enumerate(self.table[bucket]):
            if entry.valid and entry.key == key:
                return way
        return None

    def _new_timeout(self):
        return (self.epoch + self.timeout) & EPOCH_MASK

    def _place(self, entry, state, tenant, action, key):
        entry.key = key
        entry.tenant = tenant
        entry.state = state
        entry.action = action
        entry.epoch = self._new_timeout()
        entry.valid = True
        entry.ref = True
        entry.age = False

    def _renew(self, entry, state, action):
        entry.state = state
        entry.action = action
        entry.epoch = self._new_timeout()
        entry.ref = True

    # A key held by another tenant is refused before anything is written.
    def _foreign(self, entry, tenant):
        return self.tenant_guard and entry.tenant != tenant

    @staticmethod
    def _record(reason, entry):
        return (int(reason), entry.tenant, entry.state, entry.action, entry.key)

    # LOOKUP
    def _lookup(self, state, tenant, action, key):
        bucket = self.hash(key)
        way = self.find(bucket, key)
        if way is None:
            return Status.MISS, (0, 0), (int(Reason.MISS), tenant, state, action, key)

        entry = self.table[bucket][way]
        entry.ref = True
        entry.age = True
        return Status.HIT, (entry.state, entry.action), None

    # INSERT
    def _insert(self, state, tenant, action, key):
        bucket = self.hash(key)
        entries = self.table[bucket]
        count = self.counts[tenant]
        limit = self.limits[tenant]

        # quota first
        if count > limit or (count == limit and not self.eco):
            return Status.REJECT_QUOTA, (0, 0), None

        # present key
        way = self.find(bucket, key)
        if way is not None:
            if self._foreign(entries[way], tenant):
                self.coverage["tenant guard insert at limit" if count == limit
                              else "tenant guard insert"] += 1
                return Status.REJECT_TENANT, (0, 0), None
            self._renew(entries[way], state, action)
            if count == limit:
                self.coverage["eco update at limit"] += 1
            return Status.UPDATED, (0, 0), None

        # With the ECO a tenant at its limit takes its own oldest entry even when the
        # bucket has a free way or an over-quota entry, since either would charge it past the limit.
        if count == limit:
            victim = self._own_oldest(bucket, tenant)
            if victim is None:
                return Status.REJECT_QUOTA, (0, 0), None
            self.coverage["eco own oldest"] += 1
        else:
            # free way
            for way, entry in enumerate(entries):
                if not entry.valid:
                    self._place(entry, state, tenant, action, key)
                    self._charge(tenant)
                    return Status.INSERTED, (0, 0), None

            # victim
            victim = self._clock_sweep(bucket)
            if victim is None:
                victim = self._own_oldest(bucket, tenant)
                if victim is None:
                    return Status.REJECT_FULL, (0, 0), None
                self.coverage["own oldest"] += 1

        # evict and replace
        entry = entries[victim]
        record = self._record(Reason.EVICTED, entry)
        if entry.tenant != tenant:
            self._credit(entry.tenant)
            self._charge(tenant)
        self._place(entry, state, tenant, action, key)
        return Status.INSERTED_EVICT, (0, 0), record

    def _clock_sweep(self, bucket):
        entries = self.table[bucket]
        hand = self.hands[bucket]
        order = [(hand + step) % self.ways for step in range(self.ways)]
        candidates = [way for way in order if entries[way].valid and self.over_quota(entries[way].tenant)]
        if not candidates:
            return None

        victim = None
        for way in candidates:
            if not entries[way].ref:
                victim = way
                break
            entries[way].ref = False
            self.coverage["reference cleared"] += 1

        # second pass
        if victim is None:
            victim = candidates[0]
            self.coverage["clock second pass"] += 1

        self.hands[bucket] = (victim + 1) % self.ways
        self.coverage["clock victim"] += 1
        return victim

    def _own_oldest(self, bucket, tenant):
        oldest = None
        oldest_left = None
        for way, entry in enumerate(self.table[bucket]):
            if entry.valid and entry.tenant == tenant:
                left = signed16(entry.epoch - self.epoch)
                if oldest is None or left < oldest_left:
                    oldest = way
                    oldest_left = left
        return oldest

    # UPDATE
    def _update(self, state, tenant, action, key):
        bucket = self.hash(key)
        way = self.find(bucket, key)
        if way is None:
            return Status.NOT_FOUND, (0, 0), None
        if self._foreign(self.table[bucket][way], tenant):
            self.coverage["tenant guard update"] += 1
            return Status.REJECT_TENANT, (0, 0), None
        self._renew(self.table[bucket][way], state, action)
        return Status.UPDATED, (0, 0), None

    # AGE
    def _age(self, bucket):
        for entry in self.table[bucket]:
            if entry.valid and signed16(entry.epoch - self.epoch) < 0:
                break
        else:
            return Status.AGE_NONE, (0, 0), None

        # The reference bit is left as it is on a renew.
        if entry.age:
            entry.epoch = self._new_timeout()
            entry.age = False
            return Status.RENEWED, (0, 0), None

        entry.valid = False
        self._credit(entry.tenant)
        return Status.AGED, (0, 0), self._record(Reason.AGED, entry)

    # REGISTERS
    def apb_write(self, address, data):
        address &= 0xFFC
        data &= WORD_MASK

        if address == CTRL:
            enable = bool(data & CTRL_ENABLE)
            if data & CTRL_FLUSH or (enable and not self.enable and self.key_stale):
                self.flush()
                self.coverage["flush"] += 1
            self.enable = enable
        elif address == EPOCH:
            self.epoch = data & EPOCH_MASK
        elif address == TIMEOUT:
            self.timeout = data & TIMEOUT_MASK
        elif HASH_KEY <= address < HASH_KEY + 4 * HASH_KEY_WORDS:
            if self.enable:
                return True
            shift = 8 * (address - HASH_KEY)
            word_mask = WORD_MASK << shift
            self.hash_key = ((self.hash_key & ~word_mask) | (data << shift)) & HASH_KEY_MASK
            self.key_stale = True
        elif address == QUOTA_INDEX:
            self.quota_index = data & 0xFF
        elif address == QUOTA_LIMIT:
            self.limits[self.quota_index] = data & LIMIT_MASK
        elif address in self.events:
            self.events[address] = 0
        else:
            return True
        return False

    def apb_read(self, address):
        address &= 0xFFC

        if address == CTRL:
            return int(self.enable), False
        if address == STATUS:
            # The model has no time, so BUSY reads 0. A file reads STATUS only where
            # no initialisation or flush can be running.
            return (STATUS_KEY_STALE if self.key_stale else 0), False
        if address == EPOCH:
            return self.epoch, False
        if address == TIMEOUT:
            return self.timeout, False
        if HASH_KEY <= address < HASH_KEY + 4 * HASH_KEY_WORDS:
            return (self.hash_key >> (8 * (address - HASH_KEY))) & WORD_MASK, False
        if address == QUOTA_INDEX:
            return self.quota_index, False
        if address == QUOTA_LIMIT:
            return self.limits[self.quota_index], False
        if address == QUOTA_COUNT:
            return self.counts[self.quota_index], False
        if address in self.events:
            return self.events[address], False
        return 0, True
