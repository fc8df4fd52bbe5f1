# ----------------------------------------------------------------------------
# oam_model.py    transaction-level reference model of hibiscus_oam
# ----------------------------------------------------------------------------

from collections import deque
from dataclasses import dataclass


# Sizes
ENDPOINTS          = 2048
SERVICES           = 1024
LEVELS             = 8
PORTS              = 64
CHILD_ENTRIES      = 2048
ROOT_QUEUE_DEPTH   = 4
EVENT_FIFO_DEPTH   = 16

# Timers
DEFECT_THRESHOLD   = 29
TIMER_MAX          = 31
TRANSMIT_UNITS     = 8
TICKS_PER_UNIT     = {1: 1, 2: 3, 3: 30, 4: 300, 5: 3000, 6: 18000, 7: 180000}
AIS_PERIOD_CODES   = (4, 6)

# Revisions
REVISIONS          = ("base", "eco")

# Descriptor and walk types
CCM                = 1
AIS                = 2
LCK                = 3
WALK_TYPES         = (AIS, LCK)

# Defect vector bits
LOC                = 0
RDI                = 1
MISMATCH           = 2
UNEXP_MEP          = 3
UNEXP_LEVEL        = 4
UNEXP_PERIOD       = 5
TIMED_DEFECTS      = (MISMATCH, UNEXP_MEP, UNEXP_LEVEL, UNEXP_PERIOD)
SIGNAL_FAIL_MASK   = 0b111101

# State entry layout, defect to (timer lsb, flag bit)
STATE_TIMER_LSB    = {LOC: 0, MISMATCH: 7, UNEXP_MEP: 13, UNEXP_LEVEL: 19, UNEXP_PERIOD: 25}
STATE_FLAG_BIT     = {LOC: 5, RDI: 6, MISMATCH: 12, UNEXP_MEP: 18, UNEXP_LEVEL: 24, UNEXP_PERIOD: 30}
STATE_EPOCH_BIT    = 31

# Memories
MEM_RMEP_CFG       = 0
MEM_RMEP_STATE     = 1
MEM_SVC_TAB        = 2
MEM_CHILD_LIST     = 3

# Registers
REG_ID             = 0x0000
REG_CTRL           = 0x0004
REG_STATUS         = 0x0008
REG_IRQ_STATUS     = 0x000C
REG_IRQ_MASK       = 0x0010
REG_EVENT          = 0x0014
REG_LCK_CMD        = 0x0018
REG_CCM_ACCEPT     = 0x001C
REG_CCM_DISCARD    = 0x0020
REG_MEM_CTRL       = 0x0024
REG_MEM_DATA0      = 0x0028
REG_MEM_DATA1      = 0x002C
REG_TICKS          = 0x0030
REG_PORT_STATUS0   = 0x0034
REG_PORT_STATUS1   = 0x0038
REG_PORT_LIST      = 0x0100
REG_AIS_ON         = 0x0200
REG_LCK_ON         = 0x0280

ID_VALUE           = 0x4F414D31
MEM_CTRL_MASK      = 0xB00007FF

# IRQ_STATUS bits
IRQ_ENDPOINT_DEFECT   = 0
IRQ_ENDPOINT_RECOVER  = 1
IRQ_SERVICE_FAIL      = 2
IRQ_SERVICE_RECOVER   = 3
IRQ_EVENT_OVERFLOW    = 4
IRQ_ROOT_OVERFLOW     = 5
IRQ_CLEAR_DONE        = 6

# svc_tab fields kept by the block while enabled (lck_set to lck timer)
SVC_HARDWARE_MASK  = ((1 << 50) - 1) & ~((1 << 25) - 1)


def field(value, lsb, width):
    return (value >> lsb) & ((1 << width) - 1)


def put(value, lsb, width, data):
    mask = ((1 << width) - 1) << lsb
    return (value & ~mask) | ((data << lsb) & mask)


# ----------------------------------------------------------------------------
# Record and entry formats
# ----------------------------------------------------------------------------

def ccm_record(endpoint, meg_hash, mep_id, level, period, rdi=0):
    value = meg_hash & 0xFFFFFFFF
    value = put(value, 32, 13, mep_id)
    value = put(value, 45, 3, level)
    value = put(value, 48, 3, period)
    value = put(value, 51, 1, rdi)
    return put(value, 52, 11, endpoint)


def cfg_entry(meg_hash, mep_id, level, period, service, valid=1, reserved=0):
    value = meg_hash & 0xFFFFFFFF
    value = put(value, 32, 13, mep_id)
    value = put(value, 45, 3, level)
    value = put(value, 48, 3, period)
    value = put(value, 51, 10, service)
    value = put(value, 61, 1, valid)
    return put(value, 62, 2, reserved)


def svc_entry(level=0, first=0, count=0, ccm_en=0, ccm_period=0, ais_period=0, lck_set=0,
              defect_count=0, ccm_timer=0, ais_timer=0, lck_timer=0, reserved=0):
    value = level & 0x7
    value = put(value, 3, 9, first)
    value = put(value, 12, 8, count)
    value = put(value, 20, 1, ccm_en)
    value = put(value, 21, 3, ccm_period)
    value = put(value, 24, 1, ais_period)
    value = put(value, 25, 1, lck_set)
    value = put(value, 26, 12, defect_count)
    value = put(value, 38, 4, ccm_timer)
    value = put(value, 42, 4, ais_timer)
    value = put(value, 46, 4, lck_timer)
    return put(value, 50, 14, reserved)


def child_entry(service, level=0, first=0, count=0, ais_en=0, lck_en=0):
    value = service & 0x3FF
    value = put(value, 10, 3, level)
    value = put(value, 13, 9, first)
    value = put(value, 22, 8, count)
    value = put(value, 30, 1, ais_en)
    return put(value, 31, 1, lck_en)


def port_list_value(first, count):
    return ((count & 0xFF) << 9) | (first & 0x1FF)


@dataclass(frozen=True)
class Descriptor:
    type: int
    first: int
    service: int
    level: int
    period: int
    sequence: int = 0
    ticks: int = 0

    @property
    def value(self):
        value = self.type & 0x3
        value = put(value, 2, 1, self.first)
        value = put(value, 3, 10, self.service)
        value = put(value, 13, 3, self.level)
        value = put(value, 16, 3, self.period)
        value = put(value, 32, 16, self.sequence)
        return put(value, 48, 32, self.ticks)

    @classmethod
    def decode(cls, value):
        return cls(type=field(value, 0, 2), first=field(value, 2, 1), service=field(value, 3, 10),
                   level=field(value, 13, 3), period=field(value, 16, 3),
                   sequence=field(value, 32, 16), ticks=field(value, 48, 32))


@dataclass
class WalkResult:
    issued: list
    descriptors: list


# ----------------------------------------------------------------------------
# State entry helpers
# ----------------------------------------------------------------------------

def state_timer(state, defect):
    return field(state, STATE_TIMER_LSB[defect], 5)


def state_defects(state):
    vector = 0
    for defect, bit in STATE_FLAG_BIT.items():
        vector |= field(state, bit, 1) << defect
    return vector


def state_with_defects(state, vector):
    for defect, bit in STATE_FLAG_BIT.items():
        state = put(state, bit, 1, (vector >> defect) & 1)
    return state


def cfg_fields(entry):
    return {
        "meg_hash": field(entry, 0, 32),
        "mep_id":   field(entry, 32, 13),
        "level":    field(entry, 45, 3),
        "period":   field(entry, 48, 3),
        "service":  field(entry, 51, 10),
        "valid":    field(entry, 61, 1),
    }


def svc_fields(entry):
    return {
        "level":        field(entry, 0, 3),
        "first":        field(entry, 3, 9),
        "count":        field(entry, 12, 8),
        "ccm_en":       field(entry, 20, 1),
        "ccm_period":   field(entry, 21, 3),
        "ais_period":   field(entry, 24, 1),
        "lck_set":      field(entry, 25, 1),
        "defect_count": field(entry, 26, 12),
        "ccm_timer":    field(entry, 38, 4),
        "ais_timer":    field(entry, 42, 4),
        "lck_timer":    field(entry, 46, 4),
    }


def child_fields(entry):
    return {
        "service": field(entry, 0, 10),
        "level":   field(entry, 10, 3),
        "first":   field(entry, 13, 9),
        "count":   field(entry, 22, 8),
        "ais_en":  field(entry, 30, 1),
        "lck_en":  field(entry, 31, 1),
    }


def signal_fail(cfg, state):
    return bool(field(cfg, 61, 1)) and bool(state_defects(state) & SIGNAL_FAIL_MASK)


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

class Model:
    """Transaction-level model of hibiscus_oam, not cycle accurate.

    Each call is one complete transaction. A tick applies the whole scanner sweep and the whole
    descriptor sweep at once, so a record that meets a sweep is taken as arriving after it. Count
    events are applied one by one in the order they occur, so the merging of events for one
    service in the defect unit's queue is not modelled. Walks advance only in run_walks.
    TICKS counts every tick, while units, epochs and both sweeps advance only while enabled.

    frontier_depth sets FRONTIER_DEPTH. count_changes_per_sweep limits the count events that
    one scanner sweep may send (None for no limit), to model a defect event queue without room.
    revision is "base", which takes the older of a level's AIS and LCK root heads, or "eco",
    which takes an LCK root ahead of every AIS root of its level and keeps lck_pending, the
    LCK-pending flag of each level.

    While the block is disabled the walker takes no work, roots are not queued and clear events
    request no rebuild, as in the RTL, where root_valid and the rebuild requests are qualified
    by CTRL.enable. Queued roots, frontier entries and walk flags stay, and the rebuild of both
    types at enable walks every active root.
    """

    def __init__(self, frontier_depth=16, count_changes_per_sweep=None, revision="base"):
        if not 8 <= frontier_depth <= 24:
            raise ValueError("FRONTIER_DEPTH must lie in 8..24")
        if revision not in REVISIONS:
            raise ValueError("revision must be one of " + ", ".join(REVISIONS))
        self.frontier_depth          = frontier_depth
        self.count_changes_per_sweep = count_changes_per_sweep
        self.revision                = revision
        self.port_up                 = (1 << PORTS) - 1
        self.desc_ready              = True
        self.reset()

    # reset and memory clear
    def reset(self):
        self.cfg        = [0] * ENDPOINTS
        self.state      = [0] * ENDPOINTS
        self.svc        = [0] * SERVICES
        self.child_list = [0] * CHILD_ENTRIES

        self.enabled          = False
        self.core_reset       = True
        self.irq_status       = 1 << IRQ_CLEAR_DONE
        self.irq_mask         = 0
        self.events           = deque()
        self.ccm_accept       = 0
        self.ccm_discard      = 0
        self.mem_ctrl         = 0
        self.mem_data         = 0
        self.tick_count       = 0
        self.enabled_ticks    = 0
        self.epoch            = 0
        self.port_list        = [0] * PORTS
        self.sequence         = 0

        self.pending_counts   = {}
        self.ais_active       = set()
        self.lck_active       = set()

        self.port_pending     = set()
        self.root_queues      = {kind: [deque() for _ in range(LEVELS)] for kind in WALK_TYPES}
        self.root_arrivals    = 0
        self.lck_pending      = [False] * LEVELS if self.revision == "eco" else None
        self.frontier         = [deque() for _ in range(LEVELS)]
        self.expand_pending   = {kind: set() for kind in WALK_TYPES}
        self.visited          = {kind: set() for kind in WALK_TYPES}
        self.walk_flags       = {kind: set() for kind in WALK_TYPES}
        self.rebuild_request  = {kind: False for kind in WALK_TYPES}
        self.rebuild_running  = {kind: False for kind in WALK_TYPES}

        self.first_waiting    = deque()
        self.descriptors      = []
        self.issued           = []
        self.dropped_roots    = []
        self.deferred_pushes  = 0

    # ------------------------------------------------------------------------
    # Register port
    # ------------------------------------------------------------------------

    def write_reg(self, address, data):
        address &= 0xFFFC
        data    &= 0xFFFFFFFF

        if address == REG_CTRL:
            self._set_enable(bool(data & 1))
        elif address == REG_STATUS:
            if data & 0x2:
                self.core_reset = False
        elif address == REG_IRQ_STATUS:
            self.irq_status &= ~data
        elif address == REG_IRQ_MASK:
            self.irq_mask = data & 0x7F
        elif address == REG_LCK_CMD:
            self._lck_command(bool(data >> 31), data & 0x3FF)
        elif address == REG_MEM_CTRL:
            self.mem_ctrl = data & MEM_CTRL_MASK
            self._memory_access(bool(data >> 31), field(data, 28, 2), data & 0x7FF)
        elif address == REG_MEM_DATA0:
            self.mem_data = put(self.mem_data, 0, 32, data)
        elif address == REG_MEM_DATA1:
            self.mem_data = put(self.mem_data, 32, 32, data)
        elif REG_PORT_LIST <= address < REG_PORT_LIST + 4 * PORTS:
            self.port_list[(address - REG_PORT_LIST) >> 2] = data & 0x1FFFF

    def read_reg(self, address):
        address &= 0xFFFC

        if address == REG_ID:
            return ID_VALUE
        if address == REG_CTRL:
            return int(self.enabled)
        if address == REG_STATUS:
            return self.status
        if address == REG_IRQ_STATUS:
            return self.irq_status
        if address == REG_IRQ_MASK:
            return self.irq_mask
        if address == REG_EVENT:
            if not self.events:
                return 0
            endpoint, defects = self.events.popleft()
            return (1 << 31) | (endpoint << 16) | defects
        if address == REG_CCM_ACCEPT:
            return self.ccm_accept
        if address == REG_CCM_DISCARD:
            return self.ccm_discard
        if address == REG_MEM_CTRL:
            return self.mem_ctrl
        if address == REG_MEM_DATA0:
            return field(self.mem_data, 0, 32)
        if address == REG_MEM_DATA1:
            return field(self.mem_data, 32, 32)
        if address == REG_TICKS:
            return self.tick_count
        if address == REG_PORT_STATUS0:
            return field(self.port_up, 0, 32)
        if address == REG_PORT_STATUS1:
            return field(self.port_up, 32, 32)
        if REG_PORT_LIST <= address < REG_PORT_LIST + 4 * PORTS:
            return self.port_list[(address - REG_PORT_LIST) >> 2]
        if REG_AIS_ON <= address < REG_AIS_ON + 4 * 32:
            return self._flag_word(AIS, (address - REG_AIS_ON) >> 2)
        if REG_LCK_ON <= address < REG_LCK_ON + 4 * 32:
            return self._flag_word(LCK, (address - REG_LCK_ON) >> 2)
        return 0

    @property
    def status(self):
        value = 1
        value |= int(self.core_reset) << 1
        value |= int(self._type_busy(AIS)) << 2
        value |= int(self._type_busy(LCK)) << 3
        value |= int(self._held(AIS)) << 4
        value |= int(self._held(LCK)) << 5
        return value

    @property
    def irq(self):
        return bool(self.irq_status & self.irq_mask)

    def write_mem(self, memory, index, value):
        self.write_reg(REG_MEM_DATA0, field(value, 0, 32))
        self.write_reg(REG_MEM_DATA1, field(value, 32, 32))
        self.write_reg(REG_MEM_CTRL, (1 << 31) | (memory << 28) | index)

    def read_mem(self, memory, index):
        self.write_reg(REG_MEM_CTRL, (memory << 28) | index)
        return self.read_reg(REG_MEM_DATA0) | (self.read_reg(REG_MEM_DATA1) << 32)

    def _flag_word(self, kind, index):
        word = 0
        for bit in range(32):
            if 32 * index + bit in self.walk_flags[kind]:
                word |= 1 << bit
        return word

    def _memory_access(self, write, memory, index):
        if memory == MEM_RMEP_CFG:
            if write:
                self._write_cfg(index, self.mem_data)
            else:
                self.mem_data = self.cfg[index]
        elif memory == MEM_RMEP_STATE:
            if not write:
                self.mem_data = self.state[index]
        elif memory == MEM_SVC_TAB:
            service = index & 0x3FF
            if write:
                entry = self.mem_data
                if self.enabled:
                    entry = (entry & ~SVC_HARDWARE_MASK) | (self.svc[service] & SVC_HARDWARE_MASK)
                self.svc[service] = entry
            else:
                self.mem_data = self.svc[service]
        else:
            if write:
                self.child_list[index] = field(self.mem_data, 0, 32)
            else:
                self.mem_data = self.child_list[index]

    def _set_enable(self, enable):
        rising        = enable and not self.enabled
        self.enabled  = enable
        if not rising:
            return

        self.enabled_ticks = 0
        pending = self.pending_counts
        self.pending_counts = {}
        for service, delta in pending.items():
            self._apply_count(service, delta)
        for kind in WALK_TYPES:
            self.rebuild_request[kind] = True

    def _set_irq(self, bit):
        self.irq_status |= 1 << bit

    # ------------------------------------------------------------------------
    # Endpoints
    # ------------------------------------------------------------------------

    def _write_cfg(self, endpoint, entry):
        old = self.cfg[endpoint]
        self.cfg[endpoint] = entry
        if entry == old:
            return

        old_state = self.state[endpoint]
        if signal_fail(old, old_state):
            self._count_event(cfg_fields(old)["service"], -1)
        self.state[endpoint] = self.epoch << STATE_EPOCH_BIT
        if state_defects(old_state):
            self._endpoint_event(endpoint, 0)

    def ccm(self, record=None, **record_fields):
        """Check one CCM record, given as a 128-bit value or as ccm_record() keywords."""
        if record is None:
            record = ccm_record(**record_fields)
        endpoint = field(record, 52, 11)
        cfg      = cfg_fields(self.cfg[endpoint])

        if not self.enabled or not cfg["valid"] or cfg["period"] == 0:
            self.ccm_discard = (self.ccm_discard + 1) & 0xFFFFFFFF
            return False
        self.ccm_accept = (self.ccm_accept + 1) & 0xFFFFFFFF

        state = self.state[endpoint]
        if field(record, 45, 3) != cfg["level"]:
            state = self._restart_timed(state, UNEXP_LEVEL)
        elif field(record, 0, 32) != cfg["meg_hash"]:
            state = self._restart_timed(state, MISMATCH)
        elif field(record, 32, 13) != cfg["mep_id"]:
            state = self._restart_timed(state, UNEXP_MEP)
        elif field(record, 48, 3) != cfg["period"]:
            state = self._restart_timed(state, UNEXP_PERIOD)
        else:
            state = put(state, STATE_TIMER_LSB[LOC], 5, 0)
            state = put(state, STATE_FLAG_BIT[LOC], 1, 0)
            state = put(state, STATE_FLAG_BIT[RDI], 1, field(record, 51, 1))
        self._update_state(endpoint, state)
        return True

    @staticmethod
    def _restart_timed(state, defect):
        state = put(state, STATE_TIMER_LSB[defect], 5, 0)
        return put(state, STATE_FLAG_BIT[defect], 1, 1)

    def _update_state(self, endpoint, state):
        old = self.state[endpoint]
        cfg = self.cfg[endpoint]
        self.state[endpoint] = state

        was_failed = signal_fail(cfg, old)
        is_failed  = signal_fail(cfg, state)
        if was_failed != is_failed:
            self._count_event(cfg_fields(cfg)["service"], 1 if is_failed else -1)
        if state_defects(old) != state_defects(state):
            self._endpoint_event(endpoint, state_defects(state))

    def _endpoint_event(self, endpoint, defects):
        self._set_irq(IRQ_ENDPOINT_DEFECT if defects else IRQ_ENDPOINT_RECOVER)
        if len(self.events) < EVENT_FIFO_DEPTH:
            self.events.append((endpoint, defects))
        else:
            self._set_irq(IRQ_EVENT_OVERFLOW)

    # ------------------------------------------------------------------------
    # Timebase, scanner and descriptor sweep
    # ------------------------------------------------------------------------

    def tick(self, count=1):
        """Apply count timebase ticks, each with its complete scanner and descriptor sweeps."""
        for _ in range(count):
            self._tick()

    def _tick(self):
        self.tick_count = (self.tick_count + 1) & 0xFFFFFFFF
        if not self.enabled:
            return

        self.enabled_ticks += 1
        self.epoch ^= 1
        units = {code: int(self.enabled_ticks % ticks == 0) for code, ticks in TICKS_PER_UNIT.items()}
        self._scanner_sweep(units)
        self._descriptor_sweep(units)

    def _scanner_sweep(self, units):
        count_changes = 0
        configured = [endpoint for endpoint, cfg in enumerate(self.cfg) if cfg >> 61 & 1 and cfg >> 48 & 7]
        for endpoint in configured:
            cfg    = self.cfg[endpoint]
            period = field(cfg, 48, 3)
            state  = self.state[endpoint]
            for lsb in STATE_TIMER_LSB.values():
                state = put(state, lsb, 5, min(field(state, lsb, 5) + units[period], TIMER_MAX))
            state = put(state, STATE_EPOCH_BIT, 1, self.epoch)

            defects = state_defects(state)
            if state_timer(state, LOC) >= DEFECT_THRESHOLD:
                defects |= 1 << LOC
                defects &= ~(1 << RDI)
            for defect in TIMED_DEFECTS:
                if state_timer(state, defect) >= DEFECT_THRESHOLD:
                    defects &= ~(1 << defect)

            room = self.count_changes_per_sweep is None or count_changes < self.count_changes_per_sweep
            if room:
                changed = signal_fail(cfg, state) != signal_fail(cfg, state_with_defects(state, defects))
                count_changes += int(changed)
                state = state_with_defects(state, defects)
            self._update_state(endpoint, state)

    def _descriptor_sweep(self, units):
        flagged = self.walk_flags[AIS] | self.walk_flags[LCK]
        for service in range(SERVICES):
            entry = self.svc[service]
            if not entry >> 20 & 1 and not field(entry, 42, 8) and service not in flagged:
                continue

            fields = svc_fields(entry)
            if fields["ccm_en"] and fields["ccm_period"]:
                timer = fields["ccm_timer"] + units[fields["ccm_period"]]
                if timer >= TRANSMIT_UNITS and self._periodic(CCM, service, fields, fields["ccm_period"]):
                    timer = 0
                entry = put(entry, 38, 4, min(timer, TRANSMIT_UNITS))

            transmit_period = AIS_PERIOD_CODES[fields["ais_period"]]
            for kind, lsb in ((AIS, 42), (LCK, 46)):
                timer = 0
                if service in self.walk_flags[kind]:
                    timer = field(entry, lsb, 4) + units[transmit_period]
                    if timer >= TRANSMIT_UNITS and self._periodic(kind, service, fields, transmit_period):
                        timer = 0
                entry = put(entry, lsb, 4, min(timer, TRANSMIT_UNITS))
            self.svc[service] = entry

    def _periodic(self, kind, service, fields, period):
        if not self.desc_ready:
            return False
        self._output(Descriptor(kind, 0, service, fields["level"], period))
        return True

    # ------------------------------------------------------------------------
    # Descriptor output
    # ------------------------------------------------------------------------

    def set_desc_ready(self, ready):
        """While desc_ready is low, first descriptors wait and periodic ones stay in svc_tab."""
        self.desc_ready = ready
        while self.desc_ready and self.first_waiting:
            self._output(self.first_waiting.popleft())

    def take_descriptors(self):
        descriptors = self.descriptors
        self.descriptors = []
        return descriptors

    def _output(self, descriptor):
        built = Descriptor(descriptor.type, descriptor.first, descriptor.service, descriptor.level,
                           descriptor.period, self.sequence, self.tick_count)
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.descriptors.append(built)

    def _first_descriptor(self, kind, service, level):
        period = AIS_PERIOD_CODES[field(self.svc[service], 24, 1)]
        descriptor = Descriptor(kind, 1, service, level, period)
        if self.desc_ready and not self.first_waiting:
            self._output(descriptor)
        else:
            self.first_waiting.append(descriptor)

    # ------------------------------------------------------------------------
    # Defect unit and LCK command
    # ------------------------------------------------------------------------

    def _count_event(self, service, delta):
        if self.enabled:
            self._apply_count(service, delta)
            return

        total = self.pending_counts.get(service, 0) + delta
        if total:
            self.pending_counts[service] = total
        else:
            self.pending_counts.pop(service, None)

    def _apply_count(self, service, delta):
        entry = self.svc[service]
        old   = field(entry, 26, 12)
        new   = (old + delta) & 0xFFF
        self.svc[service] = put(entry, 26, 12, new)

        if old == 0 and new != 0:
            self.ais_active.add(service)
            self._raise_root(AIS, service)
            self._set_irq(IRQ_SERVICE_FAIL)
        elif old != 0 and new == 0:
            self.ais_active.discard(service)
            self.rebuild_request[AIS] = True
            self._set_irq(IRQ_SERVICE_RECOVER)

    def _lck_command(self, set_lock, service):
        entry = self.svc[service]
        old   = field(entry, 25, 1)
        self.svc[service] = put(entry, 25, 1, int(set_lock))

        if set_lock and not old:
            self.lck_active.add(service)
            self._raise_root(LCK, service)
        elif old and not set_lock:
            self.lck_active.discard(service)
            if self.enabled:
                self.rebuild_request[LCK] = True

    def service_count(self, service):
        return field(self.svc[service], 26, 12)

    def endpoint_defects(self, endpoint):
        return state_defects(self.state[endpoint])

    # ------------------------------------------------------------------------
    # Ports
    # ------------------------------------------------------------------------

    def port_status(self, bits):
        """Register a new port_status value; falls start AIS walks, rises request an AIS rebuild."""
        bits &= (1 << PORTS) - 1
        falls = self.port_up & ~bits
        rises = bits & ~self.port_up
        self.port_up = bits
        if not self.enabled:
            return

        for port in range(PORTS):
            if falls >> port & 1:
                self.port_pending.add(port)
        if rises:
            self.rebuild_request[AIS] = True

    def _port_down(self, port):
        return not (self.port_up >> port & 1)

    # ------------------------------------------------------------------------
    # Walker
    # ------------------------------------------------------------------------

    def _raise_root(self, kind, service):
        if not self.enabled:
            return

        fields = svc_fields(self.svc[service])
        queue  = self.root_queues[kind][fields["level"]]
        if len(queue) >= ROOT_QUEUE_DEPTH:
            self.rebuild_request[kind] = True
            self._set_irq(IRQ_ROOT_OVERFLOW)
            return

        queue.append((self.root_arrivals, service, fields["first"], fields["count"]))
        self.root_arrivals += 1
        if kind == LCK and self.revision == "eco":
            self.lck_pending[fields["level"]] = True

    def _held(self, kind):
        return self.rebuild_request[kind] or self.rebuild_running[kind]

    def _ports_held(self):
        return self.rebuild_request[AIS] and not self.rebuild_running[AIS]

    def _drain_work(self, kind):
        if self.expand_pending[kind]:
            return True
        return any(entry[0] == kind for queue in self.frontier for entry in queue)

    def _rebuild_work(self, kind):
        return self._drain_work(kind) or (kind == AIS and bool(self.port_pending))

    def _type_busy(self, kind):
        if self._rebuild_work(kind) or self._held(kind):
            return True
        return any(self.root_queues[kind])

    def _rebuild_control(self):
        changed = False
        for kind in WALK_TYPES:
            if self.rebuild_running[kind] and not self._rebuild_work(kind):
                self.walk_flags[kind] &= self.visited[kind]
                self.rebuild_running[kind] = False
                changed = True

            if self.rebuild_request[kind] and not self.rebuild_running[kind] and not self._drain_work(kind):
                self._start_rebuild(kind)
                changed = True

            if not self._type_busy(kind):
                self.visited[kind].clear()
        return changed

    def _start_rebuild(self, kind):
        self.rebuild_request[kind] = False
        self.rebuild_running[kind] = True
        self.visited[kind].clear()

        # Roots emptied, since the active flags cover them
        for queue in self.root_queues[kind]:
            self.dropped_roots += [(kind, root[1]) for root in queue]
            queue.clear()
        if kind == LCK and self.revision == "eco":
            self.lck_pending = [False] * LEVELS

        # Every active service of the type becomes a frontier entry of its own level
        active = self.ais_active if kind == AIS else self.lck_active
        self.expand_pending[kind] |= active
        if kind == AIS:
            self.port_pending |= {port for port in range(PORTS) if self._port_down(port)}

    def _pop_root(self, kind, level):
        root = self.root_queues[kind][level].popleft()
        if kind == LCK and self.revision == "eco" and not self.root_queues[LCK][level]:
            self.lck_pending[level] = False
        return root

    def _expand_one(self):
        for kind in WALK_TYPES:
            for service in sorted(self.expand_pending[kind]):
                fields = svc_fields(self.svc[service])
                queue  = self.frontier[fields["level"]]
                if len(queue) < self.frontier_depth:
                    self.expand_pending[kind].discard(service)
                    queue.append((kind, service, fields["first"], fields["count"]))
                    return True
        return False

    def _select(self):
        if self.port_pending and not self._ports_held():
            port = min(self.port_pending)
            self.port_pending.discard(port)
            if not self._port_down(port):
                self.dropped_roots.append(("port", port))
                return None
            value = self.port_list[port]
            return AIS, value & 0x1FF, value >> 9

        for level in range(LEVELS):
            if self.frontier[level]:
                kind, service, first, count = self.frontier[level].popleft()
                return kind, first, count

            heads = [(self.root_queues[kind][level][0][0], kind) for kind in WALK_TYPES
                     if self.root_queues[kind][level] and not self._held(kind)]
            if not heads:
                continue
            if self.revision == "eco" and self.lck_pending[level] and not self._held(LCK):
                kind = LCK
            else:
                kind = min(heads)[1]
            _, service, first, count = self._pop_root(kind, level)
            active = self.ais_active if kind == AIS else self.lck_active
            if service not in active:
                self.dropped_roots.append((kind, service))
                return None
            return kind, first, count
        return False

    def _visit(self, kind, entry):
        child = child_fields(entry)
        service = child["service"]
        if service in self.visited[kind]:
            return

        self.visited[kind].add(service)
        self.issued.append((kind, service))
        enabled = child["ais_en"] if kind == AIS else child["lck_en"]
        if enabled and service not in self.walk_flags[kind]:
            self.walk_flags[kind].add(service)
            self._first_descriptor(kind, service, child["level"])

        if child["count"]:
            queue = self.frontier[child["level"]]
            if len(queue) < self.frontier_depth:
                queue.append((kind, service, child["first"], child["count"]))
            else:
                self.expand_pending[kind].add(service)
                self.deferred_pushes += 1

    def step(self):
        """One W0 selection with the walk of its list; returns False when the walker is idle."""
        if not self.enabled:
            return False

        progressed = self._rebuild_control()
        progressed |= self._expand_one()
        selection = self._select()
        if selection is False:
            return progressed or self._rebuild_control()
        if selection is None:
            return True

        kind, first, count = selection
        for position in range(count):
            self._visit(kind, self.child_list[(4 * first + position) % CHILD_ENTRIES])
        return True

    def run_walks(self, max_steps=None):
        """Run the walker until it is idle, or for max_steps W0 selections.

        The W0 rule is kept: a pending port (lowest first), then the lowest level with work, its
        frontier queue before its roots, the older root first (in the ECO revision an LCK root
        that is not held). A push is seen by the next
        selection, whereas the pipeline sees it up to six cycles later, so the order across
        levels, the children whose expansion is deferred and the order of deferred expansions
        depend on timing. Compare the sets of issued services and flags with the RTL, and the
        order only where no child has clients of its own. Walks run to their end here while the
        RTL stalls them without descriptor room.
        """
        issued_before = len(self.issued)
        output_before = len(self.descriptors)
        steps = 0
        while max_steps is None or steps < max_steps:
            if not self.step():
                break
            steps += 1
        firsts = [descriptor for descriptor in self.descriptors[output_before:] if descriptor.first]
        return WalkResult(self.issued[issued_before:], firsts)
