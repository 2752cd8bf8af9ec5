# Reference model tests

from pathlib import Path

import gen_cases
import vlsu_model as vm

NO_FAULTS = frozenset()


def make_op(**fields):
    values = dict(base=0x1234_0000, vl=16, vstart=0, op_id=1, vd=0, vs2=24, nf=2,
                  index_width=64, eew=64, lmul_code=0)
    values.update(fields)
    return vm.Operation(**values)


def test_word_round_trip():
    op = make_op(base=0xDEAD_BEEF_0000_0042, vl=273, vstart=250, op_id=0xA5, vd=3, vs2=27,
                 nf=7, index_width=16, eew=32, lmul_code=7)
    word = op.to_word()
    assert word >> 121 == 0
    assert vm.Operation.from_word(word) == op


def test_mem_byte_reference_values():
    # Values that the testbench's copy of the function must also give
    assert [vm.mem_byte(address) for address in (0, 1, 0x1000, vm.MASK64)] == [0x00, 0xD4, 0xCE, 0x38]


def test_blocks_aligned_to_element_numbers():
    rf = vm.RegisterFile()
    op = make_op(vstart=5, vl=21, nf=8)
    outcome = vm.execute(op, rf, NO_FAULTS, depth=8)
    assert len(outcome.writes) == 3 * 8
    first = outcome.writes[0]
    assert (first.reg, first.beat) == (0, 0)
    assert first.enables == ((1 << 24) - 1) << 40
    assert [write.reg for write in outcome.writes[:8]] == list(range(8))
    last = outcome.writes[-1]
    assert (last.reg, last.beat, last.enables) == (7, 2, (1 << 40) - 1)


def test_depth_four_doubles_the_beats():
    rf = vm.RegisterFile()
    op = make_op(vl=32, nf=8)
    assert len(vm.execute(op, rf, NO_FAULTS, 4).writes) == 2 * len(vm.execute(op, rf, NO_FAULTS, 8).writes)


def test_element_width_eight_shares_a_beat():
    rf = vm.RegisterFile()
    op = make_op(vl=64, nf=1, eew=8)
    writes = vm.execute(op, rf, NO_FAULTS, depth=8).writes
    assert len(writes) == 8
    assert {(write.reg, write.beat) for write in writes} == {(0, 0)}
    combined = 0
    for write in writes:
        assert combined & write.enables == 0
        combined |= write.enables
    assert combined == vm.MASK64


def test_register_crossing_with_lmul_two():
    rf = vm.RegisterFile()
    op = make_op(vstart=250, vl=262, nf=2, lmul_code=1, vd=4)
    writes = vm.execute(op, rf, NO_FAULTS, depth=8).writes
    assert [(write.reg, write.beat) for write in writes] == [(4, 31), (6, 31), (5, 0), (7, 0)]


def test_fractional_lmul_uses_consecutive_registers():
    rf = vm.RegisterFile()
    op = make_op(vl=8, nf=4, lmul_code=7, vd=4)
    assert [write.reg for write in vm.execute(op, rf, NO_FAULTS, 8).writes] == [4, 5, 6, 7]


def test_index_and_segment_bytes():
    rf = vm.RegisterFile()
    rf.write_bits(24, 3 * 16, 16, 0x0102)
    op = make_op(vl=4, nf=3, eew=16, index_width=16)
    outcome = vm.execute(op, rf, NO_FAULTS, 8)
    assert outcome.requests[3].address == op.base + 0x0102
    assert outcome.requests[3].size == 6
    write = outcome.writes[2]
    assert write.data >> (8 * 6) & 0xFFFF == vm.mem_byte(op.base + 0x0102 + 4) | vm.mem_byte(op.base + 0x0102 + 5) << 8


def test_trim_on_oldest_fault():
    rf = vm.RegisterFile()
    op = make_op(vl=40, nf=1)
    pages = {vm.segment_address(op, rf, element) >> vm.PAGE_SHIFT for element in (30, 19)}
    outcome = vm.execute(op, rf, pages, 8)
    assert outcome.retire.vl == 19 and outcome.retire.fault == 1 and outcome.retire.fault_elem == 19
    assert outcome.retire.fault_addr == vm.segment_address(op, rf, 19)
    assert [request.element for request in outcome.requests] == list(range(20))
    assert len(outcome.writes) == 3
    assert outcome.writes[-1].enables == (1 << 24) - 1
    assert not outcome.trap


def test_page_crossing_fault_offset():
    rf = vm.RegisterFile()
    rf.write_bits(24, 0, 64, 0x5000 - 4)
    rf.write_bits(24, 64, 64, 0x3000 - 16)
    op = make_op(base=0, vl=2, nf=2)
    outcome = vm.execute(op, rf, {0x5, 0x3}, 8)
    assert outcome.retire.fault_elem == 0 and outcome.retire.fault_addr == 0x5000
    assert outcome.trap
    outcome = vm.execute(make_op(base=0, vl=2, vstart=1, nf=2), rf, {0x3}, 8)
    assert outcome.retire.fault == 0 and len(outcome.writes) == 2


def test_trap_writes_nothing_and_holds_younger_operations():
    rf = vm.RegisterFile()
    trap = make_op(vstart=3, vl=10)
    pages = {vm.segment_address(trap, rf, 3) >> vm.PAGE_SHIFT}
    younger = make_op(vd=8, op_id=2, base=0x7777_0000_0000)
    outcomes = vm.run([trap, younger, younger], rf, pages, 8, flush_after={1})
    assert outcomes[0].trap and outcomes[0].writes == [] and outcomes[0].retire.vl == 3
    assert outcomes[1] is None
    assert outcomes[2].retire.vl == 16


def test_no_segment_operation():
    outcome = vm.execute(make_op(vl=5, vstart=5), vm.RegisterFile(), NO_FAULTS, 8)
    assert outcome.index_beats == [] and outcome.requests == [] and outcome.writes == []
    assert outcome.retire.vl == 5 and outcome.retire.fault == 0


def test_dependent_operation_reads_older_results():
    rf = vm.RegisterFile()
    producer = make_op(vl=16, nf=1, eew=8, vd=2)
    consumer = make_op(vl=16, nf=1, eew=8, index_width=8, vs2=2, vd=3)
    first, second = vm.run([producer, consumer], rf, NO_FAULTS, 8)
    produced = first.writes[0].data
    assert second.requests[5].address == consumer.base + (produced >> 40 & 0xFF)


def test_legal_rejects_overlapping_groups():
    assert not make_op(vd=24).legal()
    assert not make_op(vl=300).legal()
    assert not make_op(nf=5, lmul_code=1).legal()
    assert make_op(nf=4, lmul_code=1).legal()


def test_committed_cases_match_the_generator(tmp_path):
    gen_cases.generate(tmp_path)
    committed = Path(__file__).resolve().parent.parent / "tests" / "cases"
    for path in sorted(tmp_path.iterdir()):
        assert path.read_text() == (committed / path.name).read_text(), path.name
