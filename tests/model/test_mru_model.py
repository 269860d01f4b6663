import random
import sys
import zlib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import pytest

import scenarios
from cell import crc_good, crc_of, input_of, make_cell, output_of, rewrite, tag_of
from link_layer import Bench
from mru_model import LINKS, RX_CREDITS, TX_CREDIT_MAX, Descriptor, LinkInput, Mru


def unicast_bench(**options):
    mru = Mru(**options)
    scenarios.unicast_groups(mru)
    return mru, Bench(mru, seed=7)


# cell format
def bitwise_crc(cell):
    crc = 0xFFFFFFFF
    for bit in range(224):
        crc ^= cell >> bit & 1
        crc = crc >> 1 ^ (0xEDB88320 if crc & 1 else 0)
    return crc ^ 0xFFFFFFFF


def test_crc_is_ieee_over_bits_223_to_0():
    cell = make_cell(0x155, 1, 0xDEADBEEF, 12345)
    assert cell >> 224 == bitwise_crc(cell) == crc_of(cell)
    assert crc_of(cell) == zlib.crc32((cell & ((1 << 224) - 1)).to_bytes(28, "little"))
    assert crc_good(cell)
    assert not crc_good(cell ^ 1 << 223)
    assert not crc_good(cell ^ 1 << 255)


def test_rewrite_sets_link_fields_and_crc():
    cell = make_cell(3, 0, 99, 1)
    copy = rewrite(cell, 5, 6)
    assert output_of(copy) == 5
    assert input_of(copy) == 6
    assert crc_good(copy)
    assert copy & 0x7FF == cell & 0x7FF
    assert copy >> 17 & ((1 << 207) - 1) == cell >> 17 & ((1 << 207) - 1)


# pipeline
def test_uncontended_latency_is_seven_cell_clocks():
    mru, bench = unicast_bench()
    tag = bench.offer(2, 6, 1, not_before=5)
    bench.run(20)
    record = bench.records[tag]
    assert record.copies == {6: record.rx_clock + 7}
    assert not bench.errors


def test_multicast_copies_leave_together_and_return_one_credit():
    mru, bench = unicast_bench()
    mru.write_group(300, 0xFF)
    tag = bench.offer(4, 300, 0)
    bench.run(20)
    record = bench.records[tag]
    assert set(record.copies) == set(range(LINKS))
    assert set(record.copies.values()) == {record.rx_clock + 7}
    assert bench.links[4].credit_log == [(record.rx_clock + 5, 0)]
    assert not bench.errors


def test_tx_credit_count_saturates_at_fifteen():
    mru = Mru()
    for _ in range(40):
        mru.step([LinkInput(tx_credit=1)] * LINKS)
    assert mru.tx_count == [TX_CREDIT_MAX] * LINKS


# line rate and staging credit loop
def test_line_rate_at_depth_three():
    result = scenarios.sustained(3, 3)
    assert result["link_rate_permille"] == 1000
    assert result["latency_cell_clocks"] == 7
    assert not result["errors"]


def test_first_drawn_loop_of_four_slots_gives_750():
    result = scenarios.sustained(3, 4, clocks=900, window=(300, 900))
    assert result["link_rate_permille"] == 750
    assert not result["errors"]


def test_depth_against_rate():
    expected = {1: [333, 250], 2: [666, 500], 3: [1000, 750], 4: [1000, 1000]}
    for depth, rates in expected.items():
        measured = [scenarios.sustained(depth, loop, clocks=600, window=(120, 600))["link_rate_permille"]
                    for loop in (3, 4)]
        assert measured == rates, depth


def test_credit_spent_in_slot_s_is_reused_in_slot_s_plus_three():
    rows = scenarios.credit_trace(3, 3, 10, 16)
    for slot, credits, events in rows:
        assert events["grant"] == [slot]
        assert events["land"] == [slot - 2]
        assert events["return"] == [slot - 2]
        assert events["depart"] == [slot - 4]


# scheduler
def test_r2_second_grant_goes_to_the_other_input():
    result = scenarios.r2_case(rule=True)
    assert (2, "accept", 0, 2) in result["matches"]
    assert result["sent"][0] == [(9, "R"), (10, "P")]
    assert result["sent"][1][-1] == (9, "Q")
    assert not result["errors"]


def test_r2_without_the_rule_output_zero_idles():
    result = scenarios.r2_case(rule=False)
    assert (2, "grant", 0, 0) in result["matches"]
    assert not any(phase == "accept" and output == 0 for _, phase, output, _ in result["matches"])
    assert result["sent"][0] == [(10, "P"), (11, "R")]


def test_r6_aged_head_is_served_first():
    result = scenarios.r6_case(aged=True)
    assert result["weights"]["A"][0] == 7
    assert result["order"] == ["F1", "F2", "F3", "A", "B"]
    assert not result["errors"]


def test_r6_without_the_mark_younger_cell_overtakes():
    result = scenarios.r6_case(aged=False)
    assert result["weights"]["A"][0] == 0
    assert result["order"] == ["F1", "F2", "F3", "B", "A"]


def test_weight_wraps_without_the_mark():
    mru = Mru()
    mru.set_age_shift(0, 9)
    assert mru.age_shift[0] == 8
    descriptor = Descriptor(0, 0, 0, 1, 1, arrival=0, commit_slot=0, rx_clock=0)
    for slot, weight in ((255, 0), (256, 1), (1792, 7), (4095, 7), (0, 0)):
        mru.slot = slot
        assert mru.weight(descriptor) == weight
    descriptor.aged = True
    assert mru.weight(descriptor) == 7


def test_equal_weights_follow_the_output_pointer():
    mru, bench = unicast_bench()
    for link in (1, 5, 3):
        bench.offer(link, 0, 0)
    bench.run(16)
    order = [bench.records[tag_of(cell)].source for _, cell in bench.links[0].received]
    assert order == [1, 3, 5]


def test_class_bit_breaks_equal_weight_between_classes():
    mru, bench = unicast_bench()
    mru.set_age_shift(0, 8)
    mru.set_age_shift(1, 8)
    for n in range(3):
        bench.offer(5, 0, 0, name=f"F{n}")
        bench.offer(6, 1, 0, name=f"G{n}")
    for n in range(3):
        bench.offer(2, 0, 0, name=f"L{n}")
        bench.offer(2, 1, 1, name=f"H{n}")
    bench.links[0].tx_enabled = False
    bench.links[1].tx_enabled = False
    bench.run(30)
    bench.links[0].tx_enabled = True
    bench.links[1].tx_enabled = True
    bench.run(30)
    sent = sorted((clock, bench.records[tag_of(cell)].name)
                  for output in (0, 1) for clock, cell in bench.links[output].received)
    names = [name for _, name in sent if name[0] in "LH"]
    clocks = [clock for clock, name in sent if name[0] in "LH"]
    assert names == ["L0", "H0", "L1", "H1", "L2", "H2"]
    assert clocks == sorted(set(clocks))
    assert not bench.errors


# ingress outcomes
def test_fanout_zero_is_dropped_with_credit_return():
    rows = scenarios.outcome_cases()["rows"]
    assert rows["fanout 0"] == {"copies": 0, "errors": 0, "credit": 2, "credits": 1}


def test_outcome_table():
    rows = scenarios.outcome_cases()["rows"]
    assert rows["CRC error"] == {"copies": 0, "errors": 0x00000001, "credit": 2, "credits": 1}
    assert rows["class differs"] == {"copies": 0, "errors": 0x00010000, "credit": 2, "credits": 1}
    assert rows["both valid bits"] == {"copies": 0, "errors": 0x00010000, "credit": None, "credits": 0}
    assert rows["stored"] == {"copies": 1, "errors": 0, "credit": 5, "credits": 1}
    assert rows["queue full"] == {"copies": 0, "errors": 0x01000000, "credit": None, "credits": 0}


def test_crc_error_takes_precedence_over_class_error():
    mru, bench = unicast_bench()
    bench.offer(3, 1, 1, header_class=0, corrupt=True)
    bench.run(8)
    assert mru.link_errors[3].word() == 1


# resets
def test_core_reset_with_full_queues_returns_every_credit():
    result = scenarios.reset_case("core")
    assert result["queued"] == LINKS * 2 * 16
    assert all(row == [0, 0] for row in result["before"])
    assert all(row == [RX_CREDITS, RX_CREDITS] for row in result["returned"])
    assert all(row == [RX_CREDITS, RX_CREDITS] for row in result["after"])
    assert result["carried"]
    assert not result["errors"]


def test_cell_reset_restarts_at_sixteen():
    result = scenarios.reset_case("cell")
    assert all(row == [0, 0] for row in result["returned"])
    assert all(row == [RX_CREDITS, RX_CREDITS] for row in result["after"])
    assert result["carried"]


def test_divider_reset_returns_every_credit():
    result = scenarios.reset_case("divider")
    assert all(row == [RX_CREDITS, RX_CREDITS] for row in result["returned"])
    assert result["carried"]


def test_config_reset_leaves_credits_alone():
    result = scenarios.reset_case("config")
    assert all(row == [0, 0] for row in result["returned"])


def test_cell_during_core_reset_is_not_accepted_and_its_credit_returns():
    mru, bench = unicast_bench()
    bench.run(4)
    tag = bench.offer(2, 4, 1, not_before=mru.clock)
    bench.run(2, core_reset=True)
    bench.run(12)
    assert bench.records[tag].copies == {}
    assert bench.links[2].rx_credits == [RX_CREDITS, RX_CREDITS]


def test_cell_in_first_clock_after_core_reset_is_carried():
    mru, bench = unicast_bench()
    bench.run(4)
    bench.run(2, core_reset=True)
    tag = bench.offer(6, 2, 0, not_before=mru.clock)
    bench.run(12)
    record = bench.records[tag]
    assert record.rx_clock == 6
    assert record.copies == {2: 13}


def test_tx_credits_survive_a_core_reset():
    mru = Mru()
    for _ in range(5):
        mru.step([LinkInput(tx_credit=1)] * LINKS)
    mru.step([LinkInput()] * LINKS, core_reset=True)
    assert mru.tx_count == [5] * LINKS
    mru.step([LinkInput()] * LINKS, cell_reset=True)
    assert mru.tx_count == [0] * LINKS


# random multicast under tx back-pressure
@pytest.mark.parametrize("depth", [1, 3, 4])
def test_random_multicast_conserves_cells_and_credits(depth):
    rng = random.Random(depth)
    mru = Mru(egress_depth=depth)
    for group in range(64):
        mru.write_group(group, rng.randrange(256))
    bench = Bench(mru, seed=depth)
    for link in range(LINKS):
        for n in range(60):
            bench.offer(link, rng.randrange(64), rng.getrandbits(1), not_before=rng.randrange(400))
    def delivered():
        return all(set(r.copies) == {j for j in range(LINKS) if r.fanout >> j & 1}
                   for r in bench.records.values())

    for clock in range(2000):
        for link in bench.links:
            link.tx_enabled = clock > 600 or rng.random() < 0.6
        bench.step()
        for output in range(LINKS):
            unreturned = sum(1 for copy in mru.staging[output] if not copy.returned)
            unreturned += len(mru.departed[output])
            unreturned += sum(1 for copies in mru.crossbar.values() for copy in copies if copy.output == output)
            assert mru.staging_credits[output] + unreturned == depth
        if clock > 600 and delivered():
            break
    bench.run(8)
    assert not bench.errors
    assert not bench.order_errors()
    for record in bench.records.values():
        expected = {j for j in range(LINKS) if record.fanout >> j & 1}
        assert set(record.copies) == expected, record.name
    for link in bench.links:
        assert link.rx_credits == [RX_CREDITS, RX_CREDITS]
