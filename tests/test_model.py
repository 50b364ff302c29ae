import json
import pathlib
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import corsica_model as cm  # noqa: E402

CASES = ROOT / "tests" / "cases"


def cell_data(lane, index):
    return (lane << 252) | (index << 8) | 0xA5


def powered_up():
    """A model after a joint reset of 8 cycles, at the first cycle out of reset."""
    model = cm.CorsicaModel()
    for _ in range(8):
        model.step(rst_n=0, axi_rst_n=0)
    while model.core_in_reset:
        model.step()
    return model


class Stimulus:
    def __init__(self):
        self.ingress = {}
        self.egress = {}

    def offer(self, cycle, lane, data):
        self.ingress[(cycle, lane)] = data

    def present(self, cycle, lane, handle):
        self.egress[(cycle, lane)] = handle


def run(model, stimulus, cycles, **inputs):
    """Run from test cycle 0, holding a valid until its handshake as a master must."""
    results = []
    ingress_queue = {lane: [] for lane in range(cm.LANES)}
    egress_queue = {lane: [] for lane in range(cm.LANES)}
    for cycle in range(cycles):
        for lane in range(cm.LANES):
            if (cycle, lane) in stimulus.ingress:
                ingress_queue[lane].append(stimulus.ingress[(cycle, lane)])
            if (cycle, lane) in stimulus.egress:
                egress_queue[lane].append(stimulus.egress[(cycle, lane)])
        ingress_valid = [1 if ingress_queue[lane] else 0 for lane in range(cm.LANES)]
        ingress_data = [ingress_queue[lane][0] if ingress_queue[lane] else 0 for lane in range(cm.LANES)]
        egress_valid = [1 if egress_queue[lane] else 0 for lane in range(cm.LANES)]
        egress_handle = [egress_queue[lane][0] if egress_queue[lane] else 0 for lane in range(cm.LANES)]
        result = model.step(ingress_valid=ingress_valid, ingress_data=ingress_data,
                            egress_valid=egress_valid, egress_handle=egress_handle, **inputs)
        for lane in range(cm.LANES):
            if result.accepted[lane]:
                ingress_queue[lane].pop(0)
            if result.egress_accepted[lane]:
                egress_queue[lane].pop(0)
        results.append(result)
    return results


def handles_seen(results):
    seen = []
    for result in results:
        for lane in range(cm.LANES):
            if result.handle_valid[lane]:
                seen.append((result.cycle, lane, result.handle_id[lane]))
    return seen


def relative(model_results, first):
    return [(cycle - first, lane, handle) for cycle, lane, handle in handles_seen(model_results)]


# ingress

def test_uncontended_handle_two_cycles_after_acceptance():
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    for lane in range(cm.LANES):
        stimulus.offer(0, lane, cell_data(lane, 0))
    results = run(model, stimulus, 5)
    assert relative(results, first) == [(2, 0, 0x000), (2, 1, 0x100), (2, 2, 0x200), (2, 3, 0x300)]
    assert all(results[0].ingress_ready)


def test_rotation_starts_at_bank_zero_and_walks_the_group():
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    for cycle in range(5):
        stimulus.offer(cycle, 0, cell_data(0, cycle))
    results = run(model, stimulus, 8)
    assert relative(results, first) == [
        (2, 0, 0x000), (3, 0, 0x400), (4, 0, 0x800), (5, 0, 0xC00), (6, 0, 0x001)]


def test_read_set_steers_allocation_to_next_bank():
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    for cycle in range(6):
        stimulus.offer(cycle, 1, cell_data(1, cycle))
    stimulus.present(3, 0, 0x100)
    results = run(model, stimulus, 12)
    assert relative(results, first) == [
        (2, 1, 0x100), (3, 1, 0x500), (4, 1, 0x900), (5, 1, 0xD00), (6, 1, 0x501), (7, 1, 0x901)]
    assert results[4].read_set == {1}
    assert results[9].read_valid == [True, False, False, False]
    assert results[9].read_data[0] == cell_data(1, 0)


def test_pointer_not_ready_is_skipped():
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    stimulus.offer(0, 2, cell_data(2, 0))
    ready = [True] * cm.SUBBANKS
    ready[2] = False
    ready[6] = False
    results = run(model, stimulus, 4, pointer_ready=ready)
    assert relative(results, first) == [(2, 2, 0xA00)]


def test_full_group_waits_and_drops_ready():
    model = powered_up()
    stimulus = Stimulus()
    for index in range(cm.GROUP_CELLS + 3):
        stimulus.offer(index, 3, cell_data(3, index))
    results = run(model, stimulus, cm.GROUP_CELLS + 6)
    handles = [handle for _, lane, handle in handles_seen(results)]
    assert len(handles) == cm.GROUP_CELLS
    assert len(set(handles)) == cm.GROUP_CELLS
    assert all((handle >> 8) & 3 == 3 for handle in handles)
    assert model.datapath.group_free_count(3) == 0
    assert model.register_read(0x02C) == (0, cm.OKAY)
    assert results[cm.GROUP_CELLS].ingress_ready[3]
    assert results[cm.GROUP_CELLS + 1].ingress_ready[3]
    assert not results[cm.GROUP_CELLS + 2].ingress_ready[3]
    assert model.register_read(0x164) == (2, cm.OKAY)


def test_fresh_pointers_in_order_then_freed_ones():
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    for index in range(cm.GROUP_CELLS):
        stimulus.offer(index, 0, cell_data(0, index))
    stimulus.present(cm.GROUP_CELLS + 4, 1, 0x837)
    stimulus.offer(cm.GROUP_CELLS + 6, 0, cell_data(0, 9999))
    results = run(model, stimulus, cm.GROUP_CELLS + 12)
    handles = relative(results, first)
    subbank_zero = [handle for _, _, handle in handles if handle >> 8 == 0]
    assert subbank_zero == list(range(256))
    assert handles[-1] == (cm.GROUP_CELLS + 8, 0, 0x837)


def test_case_group_block():
    case = json.loads((CASES / "model_group_block.json").read_text())
    model = powered_up()
    first = model.cycle
    stimulus = Stimulus()
    for lane, start, stop in case["ingress"]:
        for cycle in range(start, stop):
            stimulus.offer(cycle, lane, cell_data(lane, cycle))
    for entry in case["egress"]:
        for lane, text in enumerate(entry["handles"]):
            stimulus.present(entry["cycle"], lane, int(text, 16))
    results = run(model, stimulus, 20)
    expected = [(cycle, lane, int(text, 16)) for cycle, lane, text in case["handles"]]
    assert relative(results, first) == expected
    for cycle, lane in case["ingress_ready_low"]:
        assert not results[cycle].ingress_ready[lane]
    reads = [(cycle, lane) for cycle, result in enumerate(results)
             for lane in range(cm.LANES) if result.read_valid[lane]]
    assert reads == [tuple(pair) for pair in case["reads"]]
    for cycle, lane in case["reads"]:
        handle = results[cycle - cm.READ_LATENCY - 1].egress_accepted
        assert handle[lane]
    counters = model.datapath.counters
    assert counters.waited[0] == case["waited"]
    assert counters.accepted[0] == case["accepted"]
    for group, value in enumerate(case["free_count"]):
        assert model.register_read(0x020 + 4 * group) == (value, cm.OKAY)


def test_read_data_matches_written_cells_after_block():
    case = json.loads((CASES / "model_group_block.json").read_text())
    model = powered_up()
    stimulus = Stimulus()
    for lane, start, stop in case["ingress"]:
        for cycle in range(start, stop):
            stimulus.offer(cycle, lane, cell_data(lane, cycle))
    for entry in case["egress"]:
        for lane, text in enumerate(entry["handles"]):
            stimulus.present(entry["cycle"], lane, int(text, 16))
    results = run(model, stimulus, 20)
    by_handle = {}
    cells = iter(case["handle_cells"])
    for _, _, text in case["handles"]:
        by_handle[int(text, 16)] = cell_data(0, next(cells))
    for entry in case["egress"]:
        for lane, text in enumerate(entry["handles"]):
            result = results[entry["cycle"] + 1 + cm.READ_LATENCY]
            assert result.read_data[lane] == by_handle[int(text, 16)]


# egress

def test_case_egress_conflict():
    case = json.loads((CASES / "model_egress_conflict.json").read_text())
    model = powered_up()
    results = []
    pending = {}
    for entry in case["egress"]:
        pending.setdefault(entry["cycle"], {})[entry["lane"]] = int(entry["handle"], 16)
    accepted = set()
    for cycle in range(24):
        valid = [0] * 4
        handle = [0] * 4
        for lane, value in pending.get(cycle, {}).items():
            if (lane, value) not in accepted:
                valid[lane] = 1
                handle[lane] = value
        result = model.step(egress_valid=valid, egress_handle=handle)
        for lane in range(4):
            if result.egress_accepted[lane]:
                accepted.add((lane, handle[lane]))
        results.append(result)
    for lane, pairs in case["egress_ready"].items():
        for cycle, level in pairs:
            assert results[cycle].egress_ready[int(lane)] == bool(level)
    reads = [(cycle, lane) for cycle, result in enumerate(results)
             for lane in range(4) if result.read_valid[lane]]
    assert reads == [tuple(pair) for pair in case["read_valid"]]
    counters = model.datapath.counters
    assert counters.lost == case["lost"]
    assert counters.read == case["read"]
    assert counters.bad_free == case["bad_free"]
    assert model.datapath.group_free_count(0) == cm.GROUP_CELLS


def test_same_handle_on_two_lanes():
    model = powered_up()
    stimulus = Stimulus()
    stimulus.offer(0, 0, cell_data(0, 7))
    stimulus.present(3, 1, 0x000)
    stimulus.present(3, 2, 0x000)
    results = run(model, stimulus, 14)
    assert results[4].winners == [None, 0x000, None, None]
    assert results[4].losers == [False, False, True, False]
    assert results[5].winners == [None, None, 0x000, None]
    assert results[9].read_valid[1] and results[9].read_data[1] == cell_data(0, 7)
    assert results[10].read_valid[2] and results[10].read_data[2] == cell_data(0, 7)
    counters = model.datapath.counters
    assert counters.bad_free == [0, 0, 1, 0]
    assert counters.read == [0, 1, 1, 0]
    assert counters.lost == [0, 0, 1, 0]
    assert model.datapath.group_free_count(0) == cm.GROUP_CELLS


def test_never_issued_handle_frees_nothing():
    model = powered_up()
    stimulus = Stimulus()
    for index in range(4):
        stimulus.offer(index, 1, cell_data(1, index))
    stimulus.present(8, 3, 0x1F0)
    results = run(model, stimulus, 16)
    assert results[9].winners[3] == 0x1F0
    assert model.datapath.counters.bad_free == [0, 0, 0, 1]
    assert model.datapath.group_free_count(1) == cm.GROUP_CELLS - 4
    assert not results[14].read_known[3]


# resets

def test_core_reset_edges_and_lost_cells():
    model = powered_up()
    results = []
    for cycle in range(30):
        rst_n = 0 if 10 <= cycle < 14 else 1
        valid = [1, 0, 0, 0]
        data = [cell_data(0, cycle), 0, 0, 0]
        results.append(model.step(rst_n=rst_n, ingress_valid=valid, ingress_data=data))
    # low samples at the ends of cycles 10 to 13, high from the end of 14
    assert results[11].ingress_ready[0]
    assert all(not results[cycle].ingress_ready[0] for cycle in range(12, 17))
    assert results[17].ingress_ready[0]
    assert all(not results[cycle].handle_valid[0] for cycle in range(12, 19))
    assert results[11].handle_valid[0]
    assert results[19].handle_id[0] == 0x000
    assert model.register_read(0x100) == (13, cm.OKAY)


def test_core_reset_clears_counters_but_not_thresholds():
    model = powered_up()
    model.register_write(0x014, 0x123)
    stimulus = Stimulus()
    stimulus.offer(0, 1, cell_data(1, 0))
    run(model, stimulus, 4)
    assert model.register_read(0x120) == (1, cm.OKAY)
    model.step(rst_n=0)
    model.step(rst_n=0)
    model.step(rst_n=0)
    assert model.core_in_reset
    assert model.register_read(0x120) == (0, cm.OKAY)
    assert model.register_read(0x024) == (1024, cm.OKAY)
    model.step(rst_n=0)
    assert model.register_read(0x014) == (0x123, cm.OKAY)


def test_register_reset_alone_clears_thresholds_only():
    model = powered_up()
    model.register_write(0x018, 0x7FF)
    stimulus = Stimulus()
    stimulus.offer(0, 2, cell_data(2, 0))
    run(model, stimulus, 4)
    for _ in range(8):
        model.step(axi_rst_n=0)
    assert model.register_in_reset
    for _ in range(8):
        model.step()
    assert not model.register_in_reset
    assert model.register_read(0x018) == (0, cm.OKAY)
    assert model.register_read(0x140) == (1, cm.OKAY)


@pytest.mark.parametrize("release", ["together", "core_first", "register_first"])
def test_joint_reset_phase(release):
    model = cm.CorsicaModel()
    phases = []
    for cycle in range(40):
        rst_n = 0 if cycle < 12 else 1
        axi_rst_n = 0 if cycle < 12 else 1
        if release == "core_first" and cycle < 15:
            axi_rst_n = 0
        if release == "register_first" and cycle < 15:
            rst_n = 0
        result = model.step(rst_n=rst_n, axi_rst_n=axi_rst_n)
        phases.append((result.axi_clk_phase, result.register_in_reset))
    run_end = max(cycle for cycle in range(40) if cycle > 0 and phases[cycle][0] and phases[cycle - 1][0])
    assert not phases[run_end + 1][0]
    tail = [phase for phase, _ in phases[run_end + 1:]]
    assert tail == [bool(index % 2) for index in range(len(tail))]
    first_free = min(cycle for cycle in range(run_end, 40) if not phases[cycle][1])
    assert phases[first_free - 1][0]


# registers

def test_unmapped_address_returns_slverr():
    model = powered_up()
    for address in (0x004, 0x008, 0x00C, 0x030, 0x114, 0x118, 0x11C, 0x180, 0xFFC):
        assert model.register_read(address) == (0, cm.SLVERR)
        assert model.register_write(address, 0xFFFFFFFF) == cm.SLVERR


def test_threshold_strobes_and_width():
    model = powered_up()
    assert model.register_write(0x010, 0xFFFFFFFF, 0x1) == cm.OKAY
    assert model.register_read(0x010) == (0x0FF, cm.OKAY)
    model.register_write(0x010, 0x00000500, 0x2)
    assert model.register_read(0x010) == (0x5FF, cm.OKAY)
    model.register_write(0x013, 0x0000FFFF, 0xC)
    assert model.register_read(0x010) == (0x5FF, cm.OKAY)


def test_read_only_write_ignored():
    model = powered_up()
    assert model.register_write(0x020, 0) == cm.OKAY
    assert model.register_read(0x020) == (1024, cm.OKAY)
    assert model.register_write(0x108, 55) == cm.OKAY
    assert model.register_read(0x108) == (0, cm.OKAY)


def test_status_sticky_clear_and_set_again():
    model = powered_up()
    model.register_write(0x01C, 1022)
    stimulus = Stimulus()
    for index in range(3):
        stimulus.offer(index, 3, cell_data(3, index))
    results = run(model, stimulus, 6)
    assert model.register_read(0x000) == (0x8, cm.OKAY)
    handles = [handle for _, _, handle in handles_seen(results)]
    stimulus = Stimulus()
    stimulus.present(0, 0, handles[0])
    stimulus.present(0, 1, handles[1])
    run(model, stimulus, 8)
    assert model.datapath.group_free_count(3) == 1023
    assert model.register_read(0x000) == (0x8, cm.OKAY)
    model.register_write(0x000, 0x8)
    model.step()
    assert model.register_read(0x000) == (0, cm.OKAY)
    stimulus = Stimulus()
    stimulus.offer(0, 3, cell_data(3, 9))
    stimulus.offer(1, 3, cell_data(3, 10))
    run(model, stimulus, 4)
    assert model.register_read(0x000) == (0x8, cm.OKAY)
    model.register_write(0x000, 0xF, 0x0)
    model.step()
    assert model.register_read(0x000) == (0x8, cm.OKAY)
    model.register_write(0x000, 0x8)
    model.step()
    assert model.register_read(0x000) == (0x8, cm.OKAY)


def test_zero_threshold_never_sets_status():
    model = powered_up()
    stimulus = Stimulus()
    for index in range(cm.GROUP_CELLS):
        stimulus.offer(index, 0, cell_data(0, index))
    run(model, stimulus, cm.GROUP_CELLS + 4)
    assert model.register_read(0x020) == (0, cm.OKAY)
    assert model.register_read(0x000) == (0, cm.OKAY)


def test_guaranteed_ready_after_settling_and_above_32_free():
    model = powered_up()
    assert not model.datapath.guaranteed_ready(0)
    for _ in range(cm.READY_SETTLE_CYCLES):
        model.step()
    assert model.datapath.guaranteed_ready(0)
    stimulus = Stimulus()
    for index in range(4 * (cm.CELLS_PER_SUBBANK - 31)):
        stimulus.offer(index, 0, cell_data(0, index))
    run(model, stimulus, 4 * (cm.CELLS_PER_SUBBANK - 31) + 4)
    assert model.datapath.subbanks[0].free_count == 31
    assert not model.datapath.guaranteed_ready(0)
