# ----------------------------------------------------------------------------
# test_workload_replay.py    workload replay against the recorded trace
# ----------------------------------------------------------------------------

import pytest

from oam_model import LCK, REVISIONS
from workload_replay import MODES, replay, trace_descriptors


@pytest.fixture(scope="module")
def recorded():
    return trace_descriptors()


@pytest.mark.parametrize("revision", REVISIONS)
@pytest.mark.parametrize("mode", MODES)
def test_workload_never_holds_ais_and_lck_roots_at_one_level(recorded, revision, mode):
    model, descriptors = replay(revision, mode)
    assert descriptors == recorded
    assert model.root_collisions == 0
    assert model.work_collisions == 0
    assert model.order_changes == 0


def test_replay_counts_an_added_lck_root():
    # An LCK root of level 1 raised just after the AIS root of service 1
    added = {2001: 4}
    base, base_descriptors = replay("base", "phase", added)
    eco, eco_descriptors = replay("eco", "phase", added)
    assert base.collision_levels == {1}
    assert base.order_changes == 1
    assert eco.order_changes == 1

    base_first_lck = [index for index, entry in enumerate(base_descriptors) if entry[0] == LCK][0]
    eco_first_lck  = [index for index, entry in enumerate(eco_descriptors) if entry[0] == LCK][0]
    assert base_first_lck == 127
    assert eco_first_lck == 0
