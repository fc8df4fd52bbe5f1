# ----------------------------------------------------------------------------
# test_oam_model.py    tests of the hibiscus_oam reference model
# ----------------------------------------------------------------------------

import random

import pytest

from oam_model import (
    AIS, CCM, LCK, LOC, RDI, MISMATCH, UNEXP_MEP, UNEXP_LEVEL, UNEXP_PERIOD,
    ENDPOINTS, ID_VALUE, LEVELS, MEM_CHILD_LIST, MEM_RMEP_CFG, MEM_RMEP_STATE, MEM_SVC_TAB,
    REG_AIS_ON, REG_CCM_ACCEPT, REG_CCM_DISCARD, REG_CTRL, REG_EVENT, REG_ID, REG_IRQ_MASK,
    REG_IRQ_STATUS, REG_LCK_CMD, REG_LCK_ON, REG_MEM_CTRL, REG_MEM_DATA0, REG_MEM_DATA1,
    REG_PORT_LIST, REG_PORT_STATUS0, REG_PORT_STATUS1, REG_STATUS, REG_TICKS,
    IRQ_CLEAR_DONE, IRQ_ENDPOINT_DEFECT, IRQ_ENDPOINT_RECOVER, IRQ_EVENT_OVERFLOW,
    IRQ_ROOT_OVERFLOW, IRQ_SERVICE_FAIL, IRQ_SERVICE_RECOVER, REVISIONS,
    Descriptor, Model, ccm_record, cfg_entry, cfg_fields, child_entry, field,
    port_list_value, state_timer, svc_entry, svc_fields,
)

ALL_UP = (1 << 64) - 1


# ----------------------------------------------------------------------------
# Set-up helpers
# ----------------------------------------------------------------------------

def enable(model):
    model.write_reg(REG_CTRL, 1)
    model.run_walks()


def add_endpoint(model, endpoint, service, period=1, level=5):
    entry = cfg_entry(meg_hash=0xA5000000 + endpoint, mep_id=endpoint + 1, level=level,
                      period=period, service=service)
    model.write_mem(MEM_RMEP_CFG, endpoint, entry)


def good_ccm(model, endpoint, rdi=0):
    cfg = cfg_fields(model.cfg[endpoint])
    return model.ccm(ccm_record(endpoint, cfg["meg_hash"], cfg["mep_id"], cfg["level"],
                                cfg["period"], rdi))


def bad_level_ccm(model, endpoint):
    cfg = cfg_fields(model.cfg[endpoint])
    return model.ccm(ccm_record(endpoint, cfg["meg_hash"], cfg["mep_id"], (cfg["level"] + 1) % 8,
                                cfg["period"]))


def build(model, services, ports=None, enables=None):
    """Write svc_tab, child lists and port lists for {service: (level, [clients])}."""
    ports   = ports or {}
    enables = enables or {}
    lists   = [(("service", s), clients) for s, (_, clients) in services.items() if clients]
    lists  += [(("port", p), clients) for p, clients in ports.items()]

    words = {}
    next_word = 0
    for key, clients in lists:
        words[key] = next_word
        next_word += (len(clients) + 3) // 4

    for key, clients in lists:
        for position, client in enumerate(clients):
            level, grandchildren = services[client]
            ais_en, lck_en = enables.get(client, (1, 1))
            entry = child_entry(client, level, words.get(("service", client), 0), len(grandchildren),
                                ais_en, lck_en)
            model.write_mem(MEM_CHILD_LIST, 4 * words[key] + position, entry)

    for service, (level, clients) in services.items():
        first = words.get(("service", service), 0)
        model.write_mem(MEM_SVC_TAB, service, svc_entry(level=level, first=first, count=len(clients)))

    for port, clients in ports.items():
        model.write_reg(REG_PORT_LIST + 4 * port, port_list_value(words[("port", port)], len(clients)))


def port_down(model, *ports):
    bits = model.port_up
    for port in ports:
        bits &= ~(1 << port)
    model.port_status(bits)


def port_up(model, *ports):
    bits = model.port_up
    for port in ports:
        bits |= 1 << port
    model.port_status(bits)


def lck(model, service, set_lock):
    model.write_reg(REG_LCK_CMD, (int(set_lock) << 31) | service)


def flags(model, kind):
    base = REG_AIS_ON if kind == AIS else REG_LCK_ON
    result = set()
    for index in range(32):
        word = model.read_reg(base + 4 * index)
        result |= {32 * index + bit for bit in range(32) if word >> bit & 1}
    return result


def expected_counts(model):
    counts = {}
    for endpoint in range(ENDPOINTS):
        cfg = model.cfg[endpoint]
        if field(cfg, 61, 1) and model.endpoint_defects(endpoint) & 0b111101:
            service = cfg_fields(cfg)["service"]
            counts[service] = counts.get(service, 0) + 1
    return counts


def check_counts(model):
    counts = expected_counts(model)
    for service in range(1024):
        assert model.service_count(service) == counts.get(service, 0), service
    assert model.ais_active == set(counts)


def ticks_until(model, condition, limit):
    for count in range(1, limit + 1):
        model.tick()
        if condition():
            return count
    return None


# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

def test_reset_values_and_unmapped_registers():
    model = Model()
    assert model.read_reg(REG_ID) == ID_VALUE
    assert model.read_reg(REG_CTRL) == 0
    assert model.read_reg(REG_STATUS) == 0b11
    assert model.read_reg(REG_IRQ_STATUS) == 1 << IRQ_CLEAR_DONE
    assert model.read_reg(0x0040) == 0
    assert model.read_reg(0x0300) == 0

    model.write_reg(REG_ID, 0)
    model.write_reg(0x0040, 0x1234)
    assert model.read_reg(REG_ID) == ID_VALUE
    assert model.read_reg(0x0040) == 0
    assert model.read_reg(REG_ID + 3) == ID_VALUE

    model.write_reg(REG_STATUS, 0x2)
    assert model.read_reg(REG_STATUS) == 0b01


def test_irq_status_write_one_to_clear_and_mask():
    model = Model()
    assert not model.irq
    model.write_reg(REG_IRQ_MASK, 0xFFFF)
    assert model.read_reg(REG_IRQ_MASK) == 0x7F
    assert model.irq

    model.write_reg(REG_IRQ_STATUS, 0x1)
    assert model.read_reg(REG_IRQ_STATUS) == 1 << IRQ_CLEAR_DONE
    model.write_reg(REG_IRQ_STATUS, 1 << IRQ_CLEAR_DONE)
    assert model.read_reg(REG_IRQ_STATUS) == 0
    assert not model.irq


def test_port_list_and_port_status_registers():
    model = Model()
    model.write_reg(REG_PORT_LIST + 4 * 63, 0xFFFFFFFF)
    assert model.read_reg(REG_PORT_LIST + 4 * 63) == 0x1FFFF
    model.port_status(ALL_UP & ~(1 << 3) & ~(1 << 40))
    assert model.read_reg(REG_PORT_STATUS0) == 0xFFFFFFF7
    assert model.read_reg(REG_PORT_STATUS1) == 0xFFFFFEFF


def test_indirect_access_rules():
    model = Model()
    model.write_reg(REG_MEM_CTRL, 0xFFFFFFFF & ~(1 << 31))
    assert model.read_reg(REG_MEM_CTRL) == 0x300007FF

    entry = cfg_entry(meg_hash=0xDEADBEEF, mep_id=77, level=3, period=2, service=9, reserved=2)
    model.write_mem(MEM_RMEP_CFG, 1025, entry)
    assert model.read_mem(MEM_RMEP_CFG, 1025) == entry

    model.write_mem(MEM_CHILD_LIST, 2047, 0x1234567890ABCDEF)
    assert model.read_mem(MEM_CHILD_LIST, 2047) == 0x90ABCDEF

    model.write_mem(MEM_RMEP_STATE, 1025, 0xFFFFFFFF)
    assert model.read_mem(MEM_RMEP_STATE, 1025) == 0


def test_svc_tab_hardware_fields_kept_while_enabled():
    model = Model()
    written = svc_entry(level=2, first=5, count=3, lck_set=1, defect_count=7, ccm_timer=1,
                        ais_timer=2, lck_timer=3, reserved=0x155)
    model.write_mem(MEM_SVC_TAB, 600, written)
    assert model.read_mem(MEM_SVC_TAB, 600) == written

    enable(model)
    model.write_mem(MEM_SVC_TAB, 600, svc_entry(level=4, first=9, count=1, ccm_en=1, ccm_period=3,
                                                 ais_period=1, reserved=0x2AA))
    fields = svc_fields(model.read_mem(MEM_SVC_TAB, 600))
    assert (fields["level"], fields["first"], fields["count"]) == (4, 9, 1)
    assert (fields["ccm_en"], fields["ccm_period"], fields["ais_period"]) == (1, 3, 1)
    assert (fields["lck_set"], fields["defect_count"]) == (1, 7)
    assert (fields["ccm_timer"], fields["ais_timer"], fields["lck_timer"]) == (1, 2, 3)
    assert model.read_mem(MEM_SVC_TAB, 600) >> 50 == 0x2AA


def test_event_fifo_and_overflow():
    model = Model()
    for endpoint in range(20):
        add_endpoint(model, endpoint, service=1)
    enable(model)
    for endpoint in range(20):
        bad_level_ccm(model, endpoint)

    status = model.read_reg(REG_IRQ_STATUS)
    assert status & (1 << IRQ_ENDPOINT_DEFECT)
    assert status & (1 << IRQ_EVENT_OVERFLOW)
    assert not status & (1 << IRQ_ENDPOINT_RECOVER)

    records = [model.read_reg(REG_EVENT) for _ in range(17)]
    assert records[:16] == [(1 << 31) | (endpoint << 16) | (1 << UNEXP_LEVEL) for endpoint in range(16)]
    assert records[16] == 0

    good_ccm(model, 0, rdi=1)
    assert model.read_reg(REG_EVENT) == (1 << 31) | (1 << UNEXP_LEVEL) | (1 << RDI)
    model.write_mem(MEM_RMEP_CFG, 0, 0)
    assert model.read_reg(REG_EVENT) == 1 << 31
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ENDPOINT_RECOVER)


# ----------------------------------------------------------------------------
# CCM check
# ----------------------------------------------------------------------------

def test_discard_rules():
    model = Model()
    add_endpoint(model, 4, service=1)
    model.write_mem(MEM_RMEP_CFG, 5, cfg_entry(1, 1, 1, 0, 1))
    model.write_mem(MEM_RMEP_CFG, 6, cfg_entry(1, 1, 1, 1, 1, valid=0))

    assert not good_ccm(model, 4)
    enable(model)
    assert good_ccm(model, 4)
    assert not model.ccm(ccm_record(5, 1, 1, 1, 0))
    assert not model.ccm(ccm_record(6, 1, 1, 1, 1))
    assert not model.ccm(ccm_record(7, 0, 0, 0, 0))
    assert model.read_reg(REG_CCM_ACCEPT) == 1
    assert model.read_reg(REG_CCM_DISCARD) == 4
    assert model.endpoint_defects(5) == 0
    assert model.endpoint_defects(6) == 0


@pytest.mark.parametrize("wrong, defect", [
    ({"level", "meg_hash", "mep_id", "period"}, UNEXP_LEVEL),
    ({"meg_hash", "mep_id", "period"},          MISMATCH),
    ({"mep_id", "period"},                      UNEXP_MEP),
    ({"period"},                                UNEXP_PERIOD),
])
def test_check_order(wrong, defect):
    model = Model()
    add_endpoint(model, 12, service=3, period=2, level=4)
    enable(model)
    model.tick(9)

    cfg = cfg_fields(model.cfg[12])
    record = ccm_record(12,
                        cfg["meg_hash"] ^ 1 if "meg_hash" in wrong else cfg["meg_hash"],
                        cfg["mep_id"] + 1 if "mep_id" in wrong else cfg["mep_id"],
                        cfg["level"] + 1 if "level" in wrong else cfg["level"],
                        cfg["period"] + 1 if "period" in wrong else cfg["period"],
                        rdi=1)
    assert model.ccm(record)
    state = model.state[12]
    assert model.endpoint_defects(12) == 1 << defect
    assert state_timer(state, defect) == 0
    assert state_timer(state, LOC) == 3
    assert model.service_count(3) == 1


def test_valid_ccm_restarts_loc_and_takes_rdi():
    model = Model()
    add_endpoint(model, 2, service=1)
    enable(model)
    model.tick(29)
    assert model.endpoint_defects(2) == 1 << LOC
    assert model.service_count(1) == 1

    good_ccm(model, 2, rdi=1)
    assert model.endpoint_defects(2) == 1 << RDI
    assert state_timer(model.state[2], LOC) == 0
    assert model.service_count(1) == 0

    good_ccm(model, 2, rdi=0)
    assert model.endpoint_defects(2) == 0
    good_ccm(model, 2, rdi=1)
    model.tick(29)
    assert model.endpoint_defects(2) == 1 << LOC


def test_rdi_alone_is_not_signal_fail():
    model = Model()
    add_endpoint(model, 8, service=2)
    enable(model)
    good_ccm(model, 8, rdi=1)
    assert model.endpoint_defects(8) == 1 << RDI
    assert model.service_count(2) == 0
    assert not model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_SERVICE_FAIL)


# ----------------------------------------------------------------------------
# Timers and defects
# ----------------------------------------------------------------------------

def test_loc_at_29_units_class_1():
    model = Model()
    add_endpoint(model, 0, service=0)
    enable(model)
    good_ccm(model, 0)
    model.tick(28)
    assert model.endpoint_defects(0) == 0
    assert state_timer(model.state[0], LOC) == 28
    model.tick()
    assert model.endpoint_defects(0) == 1 << LOC


@pytest.mark.parametrize("period, phase", [(2, 0), (2, 1), (2, 2), (4, 0), (4, 299)])
def test_loc_window_r14(period, phase):
    # LOC is raised 28 to 29 units after the last valid CCM, never at 28 units.
    ticks_per_unit = {2: 3, 4: 300}[period]
    model = Model()
    add_endpoint(model, 100, service=4, period=period)
    enable(model)
    model.tick(phase)
    good_ccm(model, 100)

    elapsed = ticks_until(model, lambda: model.endpoint_defects(100) & (1 << LOC), 30 * ticks_per_unit)
    assert elapsed is not None
    assert 28 * ticks_per_unit < elapsed <= 29 * ticks_per_unit


def test_units_counted_from_enable():
    model = Model()
    add_endpoint(model, 9, service=0, period=2)
    model.tick(2)
    enable(model)
    model.tick(2)
    assert state_timer(model.state[9], LOC) == 0
    model.tick()
    assert state_timer(model.state[9], LOC) == 1
    assert model.read_reg(REG_TICKS) == 5

    model.write_reg(REG_CTRL, 0)
    model.tick(4)
    assert state_timer(model.state[9], LOC) == 1
    model.write_reg(REG_CTRL, 1)
    model.tick(2)
    assert state_timer(model.state[9], LOC) == 1
    model.tick()
    assert state_timer(model.state[9], LOC) == 2
    assert model.read_reg(REG_TICKS) == 12


def test_unconfigured_endpoints_never_age_r3():
    model = Model()
    add_endpoint(model, 9, service=17)
    model.write_mem(MEM_RMEP_CFG, 10, cfg_entry(1, 1, 1, 0, 17))
    enable(model)
    model.tick(40)
    for endpoint in range(ENDPOINTS):
        if endpoint != 9:
            assert model.state[endpoint] == 0, endpoint
    assert model.endpoint_defects(9) == 1 << LOC
    assert model.service_count(17) == 1


def test_each_timed_defect_clears_on_its_own_timer():
    model = Model()
    add_endpoint(model, 3, service=6, level=2)
    enable(model)
    cfg = cfg_fields(model.cfg[3])
    records = {
        MISMATCH:     ccm_record(3, cfg["meg_hash"] ^ 0xFF, cfg["mep_id"], 2, 1),
        UNEXP_MEP:    ccm_record(3, cfg["meg_hash"], cfg["mep_id"] + 1, 2, 1),
        UNEXP_LEVEL:  ccm_record(3, cfg["meg_hash"], cfg["mep_id"], 3, 1),
        UNEXP_PERIOD: ccm_record(3, cfg["meg_hash"], cfg["mep_id"], 2, 2),
    }
    for defect, record in records.items():
        good_ccm(model, 3)
        model.ccm(record)
        model.tick(5)

    # set at ticks 0, 5, 10, 15 (relative), so each clears 29 ticks after its own record
    good_ccm(model, 3)
    assert model.endpoint_defects(3) == 0b111100
    expected = [(29 - 20, 0b111000), (34 - 29, 0b110000), (39 - 34, 0b100000), (44 - 39, 0)]
    for ticks, vector in expected:
        model.tick(ticks - 1)
        assert model.endpoint_defects(3) & 0b111100 != vector
        model.tick()
        good_ccm(model, 3)
        assert model.endpoint_defects(3) == vector
    assert model.service_count(6) == 0


def test_sweep_ages_every_entry_once_r5():
    model = Model()
    for endpoint in (0, 1, 2, 700, 2047):
        add_endpoint(model, endpoint, service=5)
    enable(model)
    model.tick(3)
    for endpoint in (0, 1, 2, 700, 2047):
        assert state_timer(model.state[endpoint], LOC) == 3
        assert model.state[endpoint] >> 31 == model.epoch

    add_endpoint(model, 700, service=6)
    assert state_timer(model.state[700], LOC) == 0
    assert model.state[700] >> 31 == model.epoch
    model.tick()
    assert state_timer(model.state[700], LOC) == 1
    assert state_timer(model.state[2047], LOC) == 4


# ----------------------------------------------------------------------------
# Counts and configuration changes
# ----------------------------------------------------------------------------

def test_loc_raises_service_defect_and_ais_r3():
    model = Model()
    build(model, {17: (3, [40, 41]), 40: (4, []), 41: (4, [])})
    add_endpoint(model, 9, service=17)
    enable(model)
    good_ccm(model, 9)
    model.tick(29)
    assert model.service_count(17) == 1
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_SERVICE_FAIL)

    result = model.run_walks()
    assert result.issued == [(AIS, 40), (AIS, 41)]
    assert [(d.type, d.first, d.service) for d in result.descriptors] == [(AIS, 1, 40), (AIS, 1, 41)]
    assert flags(model, AIS) == {40, 41}

    good_ccm(model, 9)
    assert model.service_count(17) == 0
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_SERVICE_RECOVER)
    assert model.read_reg(REG_STATUS) & (1 << 4)
    result = model.run_walks()
    assert result.descriptors == []
    assert flags(model, AIS) == set()
    assert model.read_reg(REG_STATUS) == 0b11


def test_unchanged_cfg_write_keeps_state():
    model = Model()
    add_endpoint(model, 30, service=2)
    enable(model)
    model.tick(29)
    add_endpoint(model, 30, service=2)
    assert model.endpoint_defects(30) == 1 << LOC
    assert model.service_count(2) == 1


def test_delete_or_move_endpoint_in_defect_corrects_count():
    model = Model()
    for endpoint in (20, 21, 22):
        add_endpoint(model, endpoint, service=8)
    enable(model)
    model.tick(29)
    assert model.service_count(8) == 3
    while model.read_reg(REG_EVENT):
        pass

    model.write_mem(MEM_RMEP_CFG, 20, 0)
    assert model.service_count(8) == 2
    assert model.read_reg(REG_EVENT) == (1 << 31) | (20 << 16)

    add_endpoint(model, 21, service=9)
    assert model.service_count(8) == 1
    assert model.service_count(9) == 0
    assert model.state[21] >> 31 == model.epoch
    assert model.state[21] & 0x7FFFFFFF == 0

    model.tick(28)
    assert model.service_count(9) == 0
    model.tick()
    assert model.service_count(9) == 1

    model.write_mem(MEM_RMEP_CFG, 22, model.cfg[22] | (1 << 62))
    assert model.service_count(8) == 0
    check_counts(model)


def test_count_events_wait_while_disabled():
    model = Model()
    build(model, {50: (2, [51]), 51: (3, [])})
    add_endpoint(model, 1, service=50)
    add_endpoint(model, 2, service=50)
    enable(model)
    model.tick(29)
    model.run_walks()
    assert flags(model, AIS) == {51}

    model.write_reg(REG_CTRL, 0)
    model.write_mem(MEM_RMEP_CFG, 1, 0)
    model.write_mem(MEM_RMEP_CFG, 2, 0)
    assert model.service_count(50) == 2
    model.write_reg(REG_CTRL, 1)
    assert model.service_count(50) == 0
    model.run_walks()
    assert flags(model, AIS) == set()


# ----------------------------------------------------------------------------
# Walks
# ----------------------------------------------------------------------------

def test_port_walk_issues_list_in_order_once():
    model = Model()
    services = {s: (1, []) for s in (10, 11, 12, 13, 14)}
    build(model, services, ports={5: [10, 11, 12, 11, 13, 14, 10]}, enables={12: (0, 1)})
    enable(model)
    port_down(model, 5)
    assert model.read_reg(REG_STATUS) & (1 << 2)
    result = model.run_walks()
    assert result.issued == [(AIS, s) for s in (10, 11, 12, 13, 14)]
    assert [d.service for d in result.descriptors] == [10, 11, 13, 14]
    assert flags(model, AIS) == {10, 11, 13, 14}


def test_first_descriptor_fields():
    model = Model()
    build(model, {10: (6, []), 11: (2, [])}, ports={0: [10, 11]})
    model.write_mem(MEM_SVC_TAB, 11, svc_entry(level=2, ais_period=1))
    enable(model)
    model.tick(7)
    port_down(model, 0)
    result = model.run_walks()
    first, second = result.descriptors
    assert first == Descriptor(AIS, 1, 10, 6, 4, sequence=0, ticks=7)
    assert second == Descriptor(AIS, 1, 11, 2, 6, sequence=1, ticks=7)


def test_descriptor_bit_format():
    descriptor = Descriptor(LCK, 1, 0x3FF, 5, 6, sequence=0xBEEF, ticks=0x12345678)
    value = descriptor.value
    assert value & 0x3 == 3
    assert value >> 2 & 1 == 1
    assert value >> 3 & 0x3FF == 0x3FF
    assert value >> 13 & 0x7 == 5
    assert value >> 16 & 0x7 == 6
    assert value >> 19 & 0x1FFF == 0
    assert value >> 32 & 0xFFFF == 0xBEEF
    assert value >> 48 & 0xFFFFFFFF == 0x12345678
    assert value >> 80 == 0
    assert Descriptor.decode(value) == descriptor


def test_client_without_svc_entry_gets_ais_r6():
    model = Model()
    model.write_mem(MEM_CHILD_LIST, 0, child_entry(300, level=1, ais_en=1))
    model.write_reg(REG_PORT_LIST, port_list_value(0, 1))
    enable(model)
    port_down(model, 0)
    result = model.run_walks()
    assert [(d.type, d.service, d.level) for d in result.descriptors] == [(AIS, 300, 1)]


def test_ais_and_lck_walks_are_independent_r1():
    model = Model()
    build(model, {7: (2, [30]), 30: (3, [])}, ports={1: [30]})
    enable(model)
    port_down(model, 1)
    lck(model, 7, True)
    result = model.run_walks()
    assert sorted(result.issued) == [(AIS, 30), (LCK, 30)]
    assert sorted((d.type, d.service) for d in result.descriptors) == [(AIS, 30), (LCK, 30)]
    assert flags(model, AIS) == {30}
    assert flags(model, LCK) == {30}


def test_ais_rebuild_during_lck_walk_clears_ais_r1():
    model = Model()
    build(model, {7: (2, [30]), 8: (2, [30]), 30: (3, [])})
    add_endpoint(model, 0, service=7)
    enable(model)
    bad_level_ccm(model, 0)
    model.run_walks()
    assert flags(model, AIS) == {30}

    lck(model, 8, True)
    model.run_walks(max_steps=1)
    model.tick(29)
    assert model.endpoint_defects(0) == 1 << LOC
    good_ccm(model, 0)
    assert model.service_count(7) == 0
    model.run_walks()
    assert flags(model, AIS) == set()
    assert flags(model, LCK) == {30}


def test_deferred_expansion_r2():
    model = Model(frontier_depth=8)
    services = {}
    parents = [100, 101, 102]
    level_two = list(range(200, 236))
    level_three = list(range(300, 372))
    for index, parent in enumerate(parents):
        services[parent] = (1, level_two[12 * index:12 * index + 12])
    for index, service in enumerate(level_two):
        services[service] = (2, level_three[2 * index:2 * index + 2])
    for service in level_three:
        services[service] = (3, [])
    build(model, services, ports={2: parents})
    enable(model)

    port_down(model, 2)
    result = model.run_walks()
    assert model.deferred_pushes > 0
    assert sorted(result.issued) == sorted((AIS, s) for s in parents + level_two + level_three)
    assert flags(model, AIS) == set(parents + level_two + level_three)
    assert not model.expand_pending[AIS]
    assert not any(model.frontier)


def test_reset_in_mid_traffic_r7():
    def set_up(model):
        build(model, {7: (2, [70, 71]), 70: (3, []), 71: (3, [])})
        add_endpoint(model, 14, service=7)
        add_endpoint(model, 15, service=7)
        enable(model)

    model = Model()
    set_up(model)
    bad_level_ccm(model, 14)
    bad_level_ccm(model, 15)
    model.run_walks()
    assert model.service_count(7) == 2

    model.reset()
    assert model.read_reg(REG_STATUS) == 0b11
    assert model.read_reg(REG_IRQ_STATUS) == 1 << IRQ_CLEAR_DONE
    assert model.read_reg(REG_CTRL) == 0
    assert model.read_mem(MEM_SVC_TAB, 7) == 0
    assert flags(model, AIS) == set()

    set_up(model)
    model.write_reg(REG_STATUS, 0x2)
    bad_level_ccm(model, 14)
    assert model.service_count(7) == 1
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_SERVICE_FAIL)
    result = model.run_walks()
    assert [d.service for d in result.descriptors] == [70, 71]
    assert result.descriptors[0].sequence == 0


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("ais_first", [True, False])
def test_root_order_within_level_r8(revision, ais_first):
    model = Model(revision=revision)
    build(model, {1: (3, [11]), 2: (3, [12]), 11: (4, []), 12: (4, [])})
    add_endpoint(model, 0, service=1)
    enable(model)
    if ais_first:
        bad_level_ccm(model, 0)
        lck(model, 2, True)
    else:
        lck(model, 2, True)
        bad_level_ccm(model, 0)
    result = model.run_walks()

    # base: arrival order; eco: LCK first in either order
    if revision == "eco" or not ais_first:
        expected = [(LCK, 12), (AIS, 11)]
    else:
        expected = [(AIS, 11), (LCK, 12)]
    assert result.issued == expected
    assert [(d.type, d.service) for d in result.descriptors] == expected


def test_revision_names():
    assert Model().revision == "base"
    assert Model().lck_pending is None
    assert Model(revision="eco").lck_pending == [False] * LEVELS
    with pytest.raises(ValueError):
        Model(revision="b")


def test_lck_pending_set_by_entry_cleared_by_last_pop_eco():
    model = Model(revision="eco")
    build(model, {2: (3, [12]), 3: (3, [13]), 12: (4, []), 13: (4, [])})
    enable(model)

    lck(model, 2, True)
    assert model.lck_pending == [level == 3 for level in range(LEVELS)]
    lck(model, 3, True)

    # the first pop leaves one root, the second empties the queue
    model.run_walks(max_steps=1)
    assert model.lck_pending[3]
    assert len(model.root_queues[LCK][3]) == 1
    model.run_walks(max_steps=1)
    assert not model.lck_pending[3]
    assert not model.root_queues[LCK][3]
    assert model.issued[-2:] == [(LCK, 12), (LCK, 13)]


@pytest.mark.parametrize("revision", REVISIONS)
def test_full_lck_queue_behind_older_ais_root_r8(revision):
    model = Model(revision=revision)
    services = {1: (3, [11]), 11: (4, [])}
    for index in range(4):
        services[2 + index] = (3, [12 + index])
        services[12 + index] = (4, [])
    build(model, services)
    add_endpoint(model, 0, service=1)
    enable(model)

    bad_level_ccm(model, 0)
    for index in range(4):
        lck(model, 2 + index, True)
    assert len(model.root_queues[LCK][3]) == 4
    assert not model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)

    lck_walks = [(LCK, 12 + index) for index in range(4)]
    if revision == "eco":
        for pops in range(1, 5):
            model.run_walks(max_steps=1)
            assert model.lck_pending[3] == (pops < 4)
        assert model.issued[-4:] == lck_walks
        result = model.run_walks()
        assert result.issued == [(AIS, 11)]
    else:
        result = model.run_walks()
        assert result.issued == [(AIS, 11)] + lck_walks


@pytest.mark.parametrize("revision", REVISIONS)
def test_lck_root_overflow_rebuild_empties_queue_r8(revision):
    model = Model(revision=revision)
    services = {1: (3, [11]), 11: (4, [])}
    for index in range(5):
        services[2 + index] = (3, [12 + index])
        services[12 + index] = (4, [])
    build(model, services)
    add_endpoint(model, 0, service=1)
    enable(model)

    bad_level_ccm(model, 0)
    for index in range(5):
        lck(model, 2 + index, True)
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)
    assert model.read_reg(REG_STATUS) & (1 << 5)
    assert len(model.root_queues[LCK][3]) == 4
    if revision == "eco":
        assert model.lck_pending[3]

    # the rebuild starts at once, with no LCK work to drain, and empties the queue
    model.run_walks(max_steps=1)
    assert not model.root_queues[LCK][3]
    if revision == "eco":
        assert not model.lck_pending[3]
    assert [root for root in model.dropped_roots if root[0] == LCK] == [(LCK, 2 + index) for index in range(4)]

    model.run_walks()
    assert flags(model, LCK) == {12 + index for index in range(5)}
    assert flags(model, AIS) == {11}
    assert model.read_reg(REG_STATUS) & 0x3C == 0


@pytest.mark.parametrize("revision", REVISIONS)
def test_held_lck_roots_do_not_hold_back_ais_r8(revision):
    # An LCK clear during an LCK walk holds the LCK roots until the walk drains
    model = Model(revision=revision)
    build(model, {
        1: (3, [11]), 2: (3, [12]), 11: (4, []), 12: (4, []),
        5: (0, [6]), 6: (6, [7]), 7: (7, []),
    })
    add_endpoint(model, 0, service=1)
    enable(model)

    lck(model, 5, True)
    model.run_walks(max_steps=1)
    assert model.issued == [(LCK, 6)]

    lck(model, 2, True)
    bad_level_ccm(model, 0)
    lck(model, 5, False)
    model.run_walks(max_steps=1)
    assert model.issued[-1] == (AIS, 11)
    assert model.rebuild_request[LCK]
    if revision == "eco":
        assert model.lck_pending[3]

    result = model.run_walks()
    assert result.issued == [(LCK, 7), (LCK, 12)]
    assert (LCK, 2) in model.dropped_roots
    if revision == "eco":
        assert not any(model.lck_pending)
    assert flags(model, LCK) == {12}
    assert flags(model, AIS) == {11}


def test_reset_during_walk_clears_lck_pending_eco():
    def set_up(model):
        build(model, {1: (3, [11]), 2: (3, [12]), 3: (3, [13]), 11: (4, []), 12: (4, []), 13: (4, [])})
        add_endpoint(model, 0, service=1)
        enable(model)
        bad_level_ccm(model, 0)
        lck(model, 2, True)
        lck(model, 3, True)

    model = Model(revision="eco")
    set_up(model)
    model.run_walks(max_steps=1)
    assert model.issued == [(LCK, 12)]
    assert model.lck_pending[3]

    model.reset()
    assert model.lck_pending == [False] * LEVELS
    assert not any(model.root_queues[LCK])
    assert flags(model, LCK) == set()

    set_up(model)
    model.write_reg(REG_STATUS, 0x2)
    result = model.run_walks()
    assert result.issued == [(LCK, 12), (LCK, 13), (AIS, 11)]
    assert not any(model.lck_pending)


@pytest.mark.parametrize("seed", range(6))
def test_lck_pending_matches_lck_queue_random_r8(seed):
    generator = random.Random(seed)
    roots = list(range(16))
    services = {root: (1 + root % 4, [100 + 2 * root, 101 + 2 * root]) for root in roots}
    services.update({100 + client: (6, []) for client in range(32)})
    models = [Model(revision=revision) for revision in REVISIONS]
    for model in models:
        build(model, services)
        for root in roots:
            add_endpoint(model, root, service=root)
        enable(model)

    for _ in range(300):
        choice = generator.randrange(5)
        root = generator.choice(roots)
        steps = generator.randrange(4)
        for model in models:
            if choice == 0:
                bad_level_ccm(model, root)
            elif choice == 1:
                model.write_mem(MEM_RMEP_CFG, root, model.cfg[root] ^ (1 << 62))
            elif choice == 2:
                lck(model, root, True)
            elif choice == 3:
                lck(model, root, False)
            else:
                model.run_walks(max_steps=steps)
        eco = models[1]
        assert eco.lck_pending == [bool(queue) for queue in eco.root_queues[LCK]]

    for model in models:
        model.run_walks()
    for model in models:
        for kind, active in ((AIS, model.ais_active), (LCK, model.lck_active)):
            assert flags(model, kind) == {client for root in active for client in services[root][1]}
    assert flags(models[0], LCK) == flags(models[1], LCK)
    assert flags(models[0], AIS) == flags(models[1], AIS)


def test_all_ports_down_in_one_cycle_r9():
    model = Model()
    services = {1000: (1, [])}
    ports = {}
    for port in range(64):
        clients = [2 * port + 100, 2 * port + 101]
        for client in clients:
            services[client] = (1, [])
        ports[port] = clients + [1000]
    build(model, services, ports=ports)
    enable(model)

    model.port_status(0)
    result = model.run_walks()
    expected = [(AIS, 100), (AIS, 101), (AIS, 1000)]
    expected += [(AIS, s) for port in range(1, 64) for s in (2 * port + 100, 2 * port + 101)]
    assert result.issued == expected
    assert len(result.descriptors) == 129
    assert flags(model, AIS) == set(services)


def test_trunk_recovery_burst_r10():
    model = Model()
    services = {s: (2, [s + 500]) for s in range(16)}
    services.update({s + 500: (3, []) for s in range(16)})
    build(model, services)
    for endpoint in range(1024):
        add_endpoint(model, endpoint, service=endpoint % 16)
    enable(model)
    model.tick(29)
    assert all(model.service_count(s) == 64 for s in range(16))
    model.run_walks()
    assert flags(model, AIS) == {s + 500 for s in range(16)}

    for endpoint in range(1024):
        good_ccm(model, endpoint)
    assert all(model.service_count(s) == 0 for s in range(16))
    model.run_walks()
    assert flags(model, AIS) == set()
    check_counts(model)


def test_walk_order_across_levels_r13():
    # A level-1 push made while level 2 is served is taken before the rest of level 2.
    model = Model()
    services = {
        1: (2, [3]), 2: (2, [5]),
        3: (1, [4]), 4: (1, []),
        5: (2, []),
    }
    build(model, services, ports={0: [1, 2]})
    enable(model)
    port_down(model, 0)
    result = model.run_walks()
    assert result.issued == [(AIS, s) for s in (1, 2, 3, 4, 5)]


@pytest.mark.parametrize("revision", REVISIONS)
def test_frontier_before_roots_and_lowest_level_first(revision):
    model = Model(revision=revision)
    services = {
        1: (2, [2]), 2: (2, [3]), 3: (5, []),
        9: (2, [10]), 10: (6, []),
        20: (1, [21]), 21: (7, []),
    }
    build(model, services, ports={0: [1]})
    enable(model)
    port_down(model, 0)
    model.run_walks(max_steps=1)
    lck(model, 9, True)
    lck(model, 20, True)
    result = model.run_walks()
    assert result.issued == [(LCK, 21), (AIS, 2), (AIS, 3), (LCK, 10)]


def test_shared_visited_set_within_type():
    model = Model()
    build(model, {40: (1, []), 41: (1, [])}, ports={0: [40], 1: [40, 41], 2: [40]})
    enable(model)
    port_down(model, 0, 1)
    result = model.run_walks()
    assert result.issued == [(AIS, 40), (AIS, 41)]

    # after the work has drained the visited set is clear, and the flag stops a second first descriptor
    port_down(model, 2)
    result = model.run_walks()
    assert result.issued == [(AIS, 40)]
    assert result.descriptors == []


def test_rebuild_keeps_flags_held_by_another_server():
    model = Model()
    build(model, {40: (1, []), 41: (1, []), 42: (1, [])}, ports={0: [40, 41], 1: [41, 42]})
    enable(model)
    port_down(model, 0, 1)
    model.run_walks()
    assert flags(model, AIS) == {40, 41, 42}

    port_up(model, 0)
    assert model.read_reg(REG_STATUS) & (1 << 4)
    result = model.run_walks()
    assert sorted(result.issued) == [(AIS, 41), (AIS, 42)]
    assert result.descriptors == []
    assert flags(model, AIS) == {41, 42}


def test_root_that_clears_while_waiting_is_dropped():
    model = Model()
    build(model, {7: (2, [30, 31]), 30: (3, []), 31: (3, [])}, ports={4: [30]})
    enable(model)

    lck(model, 7, True)
    lck(model, 7, False)
    result = model.run_walks()
    assert result.issued == []
    assert (LCK, 7) in model.dropped_roots
    assert flags(model, LCK) == set()

    port_down(model, 4)
    port_up(model, 4)
    result = model.run_walks()
    assert result.issued == []
    assert ("port", 4) in model.dropped_roots
    assert flags(model, AIS) == set()


def test_lck_set_twice_raises_one_root_and_clear_rebuilds():
    model = Model()
    build(model, {7: (2, [30]), 8: (2, [30, 31]), 30: (3, []), 31: (3, [])})
    enable(model)
    lck(model, 7, True)
    lck(model, 7, True)
    lck(model, 8, True)
    result = model.run_walks()
    assert sorted(result.issued) == [(LCK, 30), (LCK, 31)]
    assert svc_fields(model.read_mem(MEM_SVC_TAB, 7))["lck_set"] == 1

    lck(model, 8, False)
    model.run_walks()
    assert flags(model, LCK) == {30}
    assert svc_fields(model.read_mem(MEM_SVC_TAB, 8))["lck_set"] == 0


def test_root_with_zero_count_issues_nothing():
    model = Model()
    build(model, {7: (2, [])})
    enable(model)
    lck(model, 7, True)
    assert model.run_walks().issued == []


def test_root_queue_overflow_requests_rebuild():
    model = Model()
    services = {s: (3, [s + 100]) for s in range(1, 7)}
    services.update({s + 100: (4, []) for s in range(1, 7)})
    build(model, services)
    for service in range(1, 7):
        add_endpoint(model, service, service=service)
    enable(model)
    for service in range(1, 7):
        bad_level_ccm(model, service)

    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)
    assert model.read_reg(REG_STATUS) & (1 << 4)
    result = model.run_walks()
    assert sorted(result.issued) == [(AIS, s + 100) for s in range(1, 7)]
    assert flags(model, AIS) == {s + 100 for s in range(1, 7)}


def test_port_down_at_enable_gets_ais():
    model = Model()
    build(model, {60: (1, []), 61: (1, [])}, ports={9: [60, 61]})
    port_down(model, 9)
    model.write_reg(REG_CTRL, 1)
    result = model.run_walks()
    assert result.issued == [(AIS, 60), (AIS, 61)]
    assert flags(model, AIS) == {60, 61}


def test_enable_rebuild_clears_stale_flags():
    model = Model()
    build(model, {60: (1, []), 70: (1, [])}, ports={9: [60]})
    model.write_mem(MEM_SVC_TAB, 5, svc_entry(level=0, first=1, count=1))
    model.write_mem(MEM_CHILD_LIST, 4, child_entry(70, 1, lck_en=1))
    enable(model)
    port_down(model, 9)
    lck(model, 5, True)
    model.run_walks()
    assert flags(model, AIS) == {60}
    assert flags(model, LCK) == {70}

    model.write_reg(REG_CTRL, 0)
    port_up(model, 9)
    model.write_reg(REG_CTRL, 1)
    model.run_walks()
    assert flags(model, AIS) == set()
    assert flags(model, LCK) == {70}


# ----------------------------------------------------------------------------
# ECO review cases
# ----------------------------------------------------------------------------

def e1_services():
    # Level 0 root 900 with ten clients at level 1, each with 32 childless clients at level 2;
    # P (20) and Q (21) at level 1, R (22) at level 3
    services = {900: (0, list(range(1, 11)))}
    for index in range(10):
        clients = list(range(100 + 32 * index, 132 + 32 * index))
        services[1 + index] = (1, clients)
        services.update({client: (2, []) for client in clients})
    services[20] = (1, [600, 601])
    services[21] = (1, [610, 611])
    services[22] = (3, [620])
    services.update({client: (2, []) for client in (600, 601, 610, 611)})
    services[620] = (4, [])
    return services


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("ais_first", [True, False])
@pytest.mark.parametrize("recovery", [True, False])
def test_rebuild_emptied_root_first_e1(revision, ais_first, recovery):
    model = Model(revision=revision)
    build(model, e1_services())
    add_endpoint(model, 0, service=20)
    add_endpoint(model, 1, service=22)
    enable(model)
    bad_level_ccm(model, 1)
    model.run_walks()
    assert flags(model, AIS) == {620}

    # the level 0 LCK walk fills the level 1 frontier queue
    lck(model, 900, True)
    model.run_walks(max_steps=1)
    assert len(model.frontier[1]) == 10

    # AIS root A of P and LCK root K of Q wait behind it
    if ais_first:
        bad_level_ccm(model, 0)
        lck(model, 21, True)
    else:
        lck(model, 21, True)
        bad_level_ccm(model, 0)
    model.run_walks(max_steps=2)
    assert len(model.frontier[1]) == 8

    # R recovers, and the AIS rebuild starts at once with no AIS work left
    if recovery:
        model.write_mem(MEM_RMEP_CFG, 1, model.cfg[1] ^ (1 << 62))
        assert model.service_count(22) == 0
    result = model.run_walks()
    firsts = [(d.type, d.service) for d in result.descriptors]
    p_first = [(AIS, 600), (AIS, 601), (LCK, 610), (LCK, 611)]
    q_first = [(LCK, 610), (LCK, 611), (AIS, 600), (AIS, 601)]

    if recovery:
        expected = p_first
        assert (AIS, 20) in model.dropped_roots
    elif revision == "eco" or not ais_first:
        expected = q_first
    else:
        expected = p_first
    assert [entry for entry in firsts if entry[1] >= 600] == expected

    # P and Q follow the eight frontier entries that were queued ahead of them
    assert firsts.index(expected[0]) == 8 * 32
    assert flags(model, AIS) == ({600, 601} if recovery else {600, 601, 620})
    assert flags(model, LCK) == set(range(1, 11)) | set(range(100, 420)) | {610, 611}


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("lck_work_left", [True, False])
def test_overflow_rebuild_timing_e1(revision, lck_work_left):
    model = Model(revision=revision)
    services = {1: (3, [11]), 11: (4, []), 30: (0, [31]), 31: (5, [32]), 32: (6, [])}
    for index in range(5):
        services[2 + index] = (3, [12 + index])
        services[12 + index] = (4, [])
    build(model, services)
    add_endpoint(model, 0, service=1)
    enable(model)

    # an LCK walk that leaves an entry at level 5 delays the LCK rebuild's start
    if lck_work_left:
        lck(model, 30, True)
        model.run_walks(max_steps=1)
        assert model.frontier[5]

    bad_level_ccm(model, 0)
    for index in range(5):
        lck(model, 2 + index, True)
    assert model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)
    result = model.run_walks()

    level_three = [(d.type, d.service) for d in result.descriptors if 11 <= d.service <= 16]
    lck_walks = [(LCK, 12 + index) for index in range(5)]
    if lck_work_left:
        assert level_three == [(AIS, 11)] + lck_walks
    else:
        assert level_three == lck_walks + [(AIS, 11)]
    assert flags(model, AIS) == {11}
    assert flags(model, LCK) == {12 + index for index in range(5)} | ({31, 32} if lck_work_left else set())


def test_overflow_differs_by_revision_e2():
    outcome = {}
    for revision in REVISIONS:
        model = Model(revision=revision)
        services = {service: (1, [service + 10]) for service in range(1, 10)}
        services.update({service + 10: (2, []) for service in range(1, 10)})
        build(model, services)
        for service in range(1, 6):
            add_endpoint(model, service, service=service)
        enable(model)

        # A1, then K1 to K4, then W0 reaches level 1 and A2 to A5 arrive
        bad_level_ccm(model, 1)
        for service in range(6, 10):
            lck(model, service, True)
        model.run_walks(max_steps=1)
        for service in range(2, 6):
            bad_level_ccm(model, service)
        outcome[revision] = (bool(model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)),
                             bool(model.read_reg(REG_STATUS) & (1 << 4)))

        model.run_walks()
        assert flags(model, AIS) == set(range(11, 16))
        assert flags(model, LCK) == set(range(16, 20))
        assert model.read_reg(REG_STATUS) & 0x3C == 0

    assert outcome == {"base": (False, False), "eco": (True, True)}


def test_short_lock_differs_by_revision_e2():
    outcome = {}
    for revision in REVISIONS:
        model = Model(revision=revision)
        services = {1: (2, list(range(100, 200))), 2: (2, [300, 301]), 300: (3, []), 301: (3, [])}
        services.update({client: (3, []) for client in range(100, 200)})
        build(model, services)
        add_endpoint(model, 0, service=1)
        enable(model)

        # LCK_CMD locks Q behind an older AIS root and unlocks it after one W0 turn at the level
        bad_level_ccm(model, 0)
        lck(model, 2, True)
        model.run_walks(max_steps=1)
        lck_on_between = flags(model, LCK)
        lck(model, 2, False)
        model.run_walks()
        lck_firsts = [d.service for d in model.descriptors if d.type == LCK and d.first]
        outcome[revision] = (lck_on_between, lck_firsts, (LCK, 2) in model.dropped_roots)
        assert flags(model, LCK) == set()
        assert flags(model, AIS) == set(range(100, 200))

    assert outcome == {"base": (set(), [], True), "eco": ({300, 301}, [300, 301], False)}


class RootAtRebuildStart(Model):
    """Model that presents a root in the cycle in which a rebuild of its type starts.

    The RTL sets a service's active flag at the edge that presents its root, so the rebuild
    that starts in that cycle finds the service active, and its flush wins over the root's
    write. With after_start the root comes one cycle later and waits, held, in its queue.
    """

    def __init__(self, kind, after_start=False, **arguments):
        super().__init__(**arguments)
        self.present_kind = kind
        self.after_start  = after_start
        self.present      = None

    def _start_rebuild(self, kind):
        present = self.present if kind == self.present_kind else None
        if present is not None:
            self.present = None
        if present is not None and not self.after_start:
            present(self)
        super()._start_rebuild(kind)
        if present is not None and self.after_start:
            present(self)


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("kind", [AIS, LCK])
@pytest.mark.parametrize("after_start", [False, True])
def test_root_at_rebuild_start_e3(revision, kind, after_start):
    model = RootAtRebuildStart(kind, after_start, revision=revision)
    services = {5: (2, [50, 51, 52]), 6: (1, [60]), 60: (2, [])}
    services.update({client: (3, []) for client in (50, 51, 52)})
    build(model, services, enables={52: (0, 0)})
    add_endpoint(model, 0, service=5)
    add_endpoint(model, 1, service=6)
    enable(model)

    # T (service 6) walked and cleared, so a rebuild of the type is requested
    if kind == AIS:
        bad_level_ccm(model, 1)
        model.run_walks()
        model.write_mem(MEM_RMEP_CFG, 1, model.cfg[1] ^ (1 << 62))
        model.present = lambda m: bad_level_ccm(m, 0)
    else:
        lck(model, 6, True)
        model.run_walks()
        lck(model, 6, False)
        model.present = lambda m: lck(m, 5, True)
    assert flags(model, kind) == {60}

    result = model.run_walks()
    assert model.present is None
    assert ((kind, 5) in model.dropped_roots) != after_start
    assert sorted(d.service for d in result.descriptors if d.type == kind) == [50, 51]
    assert flags(model, kind) == {50, 51}
    if revision == "eco":
        assert not any(model.lck_pending)


def e4_services():
    # Port 0 lists services 1 and 2 of level 1, each with four clients; LCK roots 7 and 8 of level 2
    services = {1: (1, [10, 11, 12, 13]), 2: (1, [14, 15, 16, 17]), 7: (2, [70, 71]), 8: (2, [80, 81])}
    services.update({client: (3, []) for client in (10, 11, 12, 13, 14, 15, 16, 17, 70, 71, 80, 81)})
    return services


@pytest.mark.parametrize("revision", REVISIONS)
def test_enable_toggled_mid_walk_e4(revision):
    model = Model(revision=revision)
    build(model, e4_services(), ports={0: [1, 2]})
    enable(model)

    port_down(model, 0)
    lck(model, 7, True)
    model.run_walks(max_steps=1)
    assert len(model.frontier[1]) == 2
    assert len(model.root_queues[LCK][2]) == 1

    # disabled, the walker takes nothing and keeps its queues; a lock raises no root
    model.write_reg(REG_CTRL, 0)
    assert model.run_walks().issued == []
    lck(model, 8, True)
    assert 8 in model.lck_active
    assert len(model.frontier[1]) == 2
    assert len(model.root_queues[LCK][2]) == 1
    assert model.read_reg(REG_STATUS) & 0x30 == 0
    if revision == "eco":
        assert model.lck_pending == [level == 2 for level in range(LEVELS)]

    # enabled again, both types are rebuilt; the AIS frontier entries go first
    model.write_reg(REG_CTRL, 1)
    assert model.read_reg(REG_STATUS) & 0x30 == 0x30
    result = model.run_walks()
    assert result.issued[:8] == [(AIS, client) for client in range(10, 18)]
    assert (LCK, 7) in model.dropped_roots
    assert flags(model, AIS) == {1, 2} | set(range(10, 18))
    assert flags(model, LCK) == {70, 71, 80, 81}
    assert model.read_reg(REG_STATUS) & 0x3C == 0
    if revision == "eco":
        assert not any(model.lck_pending)


class PopKeepsFlag(Model):
    """ECO model with the flag's clear at the last pop removed, to see the property fail."""

    def _pop_root(self, kind, level):
        return self.root_queues[kind][level].popleft()


def drive_flag_against_queue(model_class, seed, operations=400):
    """Random locks, unlocks, AIS roots and clears, enable writes, resets and W0 turns,
    checking after each that every level's flag equals its LCK queue's nonempty bit."""
    generator = random.Random(seed)
    roots = list(range(12))
    services = {root: (1 + root % 3, [100 + root]) for root in roots}
    services.update({100 + root: (5, []) for root in roots})
    model = model_class(revision="eco")

    def set_up():
        build(model, services)
        for root in roots:
            add_endpoint(model, root, service=root)
        enable(model)

    set_up()
    for _ in range(operations):
        choice = generator.randrange(10)
        root = generator.choice(roots)
        if choice == 0:
            lck(model, root, True)
        elif choice == 1:
            lck(model, root, False)
        elif choice == 2:
            bad_level_ccm(model, root)
        elif choice == 3:
            model.write_mem(MEM_RMEP_CFG, root, model.cfg[root] ^ (1 << 62))
        elif choice == 4:
            model.write_reg(REG_CTRL, int(not model.enabled))
        elif choice == 5 and generator.randrange(8) == 0:
            model.reset()
            set_up()
        else:
            model.run_walks(max_steps=1)
        assert model.lck_pending == [bool(queue) for queue in model.root_queues[LCK]]


@pytest.mark.parametrize("seed", range(4))
def test_lck_pending_equals_queue_e4(seed):
    drive_flag_against_queue(Model, seed)


def test_flag_check_sees_pop_fault_e4():
    with pytest.raises(AssertionError):
        drive_flag_against_queue(PopKeepsFlag, 0)


def e5_services():
    # AIS root 1 and LCK roots 20 to 35 at level 3; each LCK root lists its own client and 63
    # shared ones at level 4, among them 60, whose client at level 5 leaves LCK work behind
    services = {1: (3, [11]), 11: (4, [])}
    shared = list(range(60, 123))
    for index in range(16):
        services[20 + index] = (3, [40 + index] + shared)
        services[40 + index] = (4, [])
    services.update({client: (4, []) for client in shared})
    services[60] = (4, [130])
    services[130] = (5, [])
    return services


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("unlock", [False, True])
def test_paced_lck_roots_hold_ais_e5(revision, unlock):
    services = e5_services()
    model = Model(revision=revision)
    build(model, services)
    add_endpoint(model, 0, service=1)
    enable(model)

    # the AIS root and four LCK roots arrive while W0 is busy elsewhere
    bad_level_ccm(model, 0)
    for index in range(4):
        lck(model, 20 + index, True)
    arrived = 4

    # each later LCK root arrives after a W0 turn, so the queue neither empties nor overflows
    turn = 0
    lck_waiting = None
    unlocked = set()
    while True:
        lck_waiting = len(model.root_queues[LCK][3])
        model.run_walks(max_steps=1)
        turn += 1
        if (AIS, 11) in model.issued:
            break
        if arrived < 16 and not (unlock and turn > 4):
            lck(model, 20 + arrived, True)
            arrived += 1
        if unlock and turn == 4:
            lck(model, 20, False)
            unlocked.add(20)
    assert not model.read_reg(REG_IRQ_STATUS) & (1 << IRQ_ROOT_OVERFLOW)

    if revision == "base":
        assert turn == 1
    elif unlock:
        assert turn == 5
        assert lck_waiting == 4
    else:
        assert turn == 17
        assert lck_waiting == 0

    model.run_walks()
    locked = model.lck_active
    assert locked == {20 + index for index in range(arrived)} - unlocked
    assert flags(model, LCK) == {client for root in locked for client in services[root][1]} | {130}
    assert flags(model, AIS) == {11}
    if revision == "eco":
        assert not any(model.lck_pending)


# ----------------------------------------------------------------------------
# Periodic descriptors
# ----------------------------------------------------------------------------

def test_periodic_ccm_once_per_interval():
    model = Model()
    model.write_mem(MEM_SVC_TAB, 3, svc_entry(level=1, ccm_en=1, ccm_period=1))
    model.write_mem(MEM_SVC_TAB, 4, svc_entry(level=2, ccm_en=1, ccm_period=2))
    enable(model)
    model.tick(48)
    sent = [(d.service, d.ticks) for d in model.take_descriptors()]
    assert [t for s, t in sent if s == 3] == [8, 16, 24, 32, 40, 48]
    assert [t for s, t in sent if s == 4] == [24, 48]


def test_periodic_ais_one_period_after_first():
    model = Model()
    build(model, {60: (1, [])}, ports={9: [60]})
    enable(model)
    port_down(model, 9)
    model.run_walks()
    model.take_descriptors()

    model.tick(2399)
    assert model.take_descriptors() == []
    model.tick()
    assert model.take_descriptors() == [Descriptor(AIS, 0, 60, 1, 4, sequence=1, ticks=2400)]
    model.tick(2400)
    assert [d.ticks for d in model.take_descriptors()] == [4800]


def test_desc_ready_low_holds_descriptors():
    model = Model()
    model.write_mem(MEM_SVC_TAB, 3, svc_entry(level=1, ccm_en=1, ccm_period=1))
    build(model, {60: (1, [])}, ports={9: [60]})
    enable(model)
    model.set_desc_ready(False)
    port_down(model, 9)
    model.run_walks()
    model.tick(10)
    assert model.take_descriptors() == []
    assert svc_fields(model.svc[3])["ccm_timer"] == 8

    model.set_desc_ready(True)
    assert [(d.type, d.first, d.sequence) for d in model.take_descriptors()] == [(AIS, 1, 0)]
    model.tick()
    assert [(d.type, d.service, d.ticks) for d in model.take_descriptors()] == [(CCM, 3, 11)]
    model.tick(8)
    assert [d.ticks for d in model.take_descriptors()] == [19]


# ----------------------------------------------------------------------------
# Event room and interleavings
# ----------------------------------------------------------------------------

def test_mass_loc_with_limited_room_loses_no_count_change():
    model = Model(count_changes_per_sweep=50)
    for endpoint in range(300):
        add_endpoint(model, endpoint, service=endpoint % 10)
    enable(model)
    model.tick(28)
    assert all(model.service_count(s) == 0 for s in range(10))

    in_loc = []
    for _ in range(8):
        model.tick()
        in_loc.append(sum(1 for e in range(300) if model.endpoint_defects(e) & (1 << LOC)))
        check_counts(model)
    assert in_loc == [50, 100, 150, 200, 250, 300, 300, 300]
    assert all(model.service_count(s) == 30 for s in range(10))
    assert all(state_timer(model.state[e], LOC) == 31 for e in range(300))

    for endpoint in range(300):
        good_ccm(model, endpoint)
    check_counts(model)
    assert all(model.service_count(s) == 0 for s in range(10))


def test_random_interleaving_keeps_counts_r4():
    generator = random.Random(7)
    model = Model(count_changes_per_sweep=3)
    endpoints = list(range(0, 64, 3)) + [2046, 2047]
    for endpoint in endpoints:
        add_endpoint(model, endpoint, service=generator.randrange(6))
    enable(model)

    for _ in range(3000):
        choice = generator.random()
        endpoint = generator.choice(endpoints)
        if choice < 0.35:
            good_ccm(model, endpoint, rdi=generator.randrange(2))
        elif choice < 0.55:
            cfg = cfg_fields(model.cfg[endpoint])
            model.ccm(ccm_record(endpoint, cfg["meg_hash"] ^ generator.randrange(2),
                                 cfg["mep_id"] + generator.randrange(2),
                                 cfg["level"] ^ generator.randrange(2),
                                 cfg["period"] ^ generator.randrange(2)))
        elif choice < 0.62:
            add_endpoint(model, endpoint, service=generator.randrange(6),
                         period=generator.choice([1, 1, 2]))
        elif choice < 0.64:
            model.write_mem(MEM_RMEP_CFG, endpoint, 0)
        else:
            model.tick()
        check_counts(model)

    for endpoint in endpoints:
        add_endpoint(model, endpoint, service=1, period=1)
    for _ in range(32):
        for endpoint in endpoints:
            good_ccm(model, endpoint)
        model.tick()
    check_counts(model)
    assert all(model.service_count(s) == 0 for s in range(6))
    assert model.ais_active == set()
