import random

import pytest

import csp_model as model
from csp_model import (
    D2HData,
    D2HRequest,
    D2HResponse,
    CreditReturn,
    EngineResponse,
    MemoryWrite,
)


def line_address(bank, set_index, tag):
    return tag << 9 | set_index << 2 | bank


def pattern(seed):
    return random.Random(seed).getrandbits(512)


CREDIT_CHANNEL = {D2HRequest: "d2h_req", D2HResponse: "d2h_rsp", D2HData: "d2h_data"}


def give_credits(block):
    for channel in model.D2H_CHANNELS:
        block.host_credit(channel, model.D2H_CREDIT_MAX)


def ready_block(**options):
    block = model.Block(**options)
    block.finish_sweep()
    give_credits(block)
    return block


def consume(block, output):
    taken = []
    pending = list(output)
    while pending:
        message = pending.pop(0)
        taken.append(message)
        if type(message) in CREDIT_CHANNEL:
            pending += block.host_credit(CREDIT_CHANNEL[type(message)])
    return taken


def only(messages, kind):
    return [message for message in messages if isinstance(message, kind)]


def snoop_answer(block, opcode, address, uqid=0x7FF):
    output = consume(block, block.snoop(opcode, address, uqid))
    responses = only(output, D2HResponse)
    data = only(output, D2HData)
    assert len(responses) == 1 and responses[0].uqid == uqid
    return responses[0], data[0] if data else None


def fill_set_dirty(block, bank, set_index, tags=(1, 2)):
    for tag in tags:
        output = block.stash(line_address(bank, set_index, tag), tag, pattern(tag), dirty=True)
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_ACCEPT, tag)]


def test_r1_same_set_requests_back_to_back():
    block = ready_block()
    first = line_address(0, 5, 1)
    second = line_address(0, 5, 2)
    output = block.stash(first, 1, pattern(1), dirty=True) + block.stash(second, 2, pattern(2), dirty=True)
    assert only(output, D2HResponse) == [
        D2HResponse(model.STASH_ACCEPT, 1),
        D2HResponse(model.STASH_ACCEPT, 2),
    ]

    for address, seed in ((first, 1), (second, 2)):
        response, data = snoop_answer(block, model.SNP_CUR, address)
        assert (response.state, response.forward) == (model.M, True)
        assert data.data == pattern(seed) and not data.poison

    third = line_address(0, 6, 3)
    block.stash(third, 3, pattern(3))
    response, data = snoop_answer(block, model.SNP_DATA, third)
    assert (response.state, response.forward, data) == (model.E, False, None)
    response, _ = snoop_answer(block, model.SNP_CUR, third)
    assert response.state == model.S


def test_r2_install_into_dirty_set_is_refused():
    block = ready_block()
    fill_set_dirty(block, 2, 5)

    prefetched = line_address(2, 5, 3)
    output = block.prefetch(prefetched, 10)
    [request] = only(output, D2HRequest)
    assert request.opcode == model.RD_SHARED
    block.go(request.cqid, model.E)
    output = block.fill(request.cqid, pattern(3))
    assert not only(output, MemoryWrite)
    assert block.read_register(model.REG_TRK_LIVE) == 0

    written = line_address(2, 5, 4)
    output = block.engine_request(written, tag=7, write=True, data=pattern(4))
    [request] = only(output, D2HRequest)
    assert request.opcode == model.OWN_NO_DATA
    output = block.go(request.cqid, model.M)
    assert only(output, MemoryWrite) == [MemoryWrite(request.cqid, written << 6, pattern(4))]
    assert not only(output, EngineResponse)
    assert block.read_register(model.REG_TRK_LIVE) == 0
    output = block.memory_response(request.cqid)
    assert only(output, EngineResponse) == [EngineResponse(7, model.OK)]
    assert block.read_register(model.REG_TRK_LIVE) == 0

    for tag in (1, 2):
        response, data = snoop_answer(block, model.SNP_DATA, line_address(2, 5, tag))
        assert (response.state, response.forward, data.data) == (model.M, True, pattern(tag))
    for tag in (3, 4):
        response, _ = snoop_answer(block, model.SNP_CUR, line_address(2, 5, tag))
        assert response.state == model.I


def test_entry_reused_while_its_refused_install_is_written():
    block = ready_block()
    fill_set_dirty(block, 2, 5)
    written = line_address(2, 5, 4)
    [request] = only(block.engine_request(written, tag=7, write=True, data=pattern(4)), D2HRequest)
    output = block.go(request.cqid, model.M)
    assert only(output, MemoryWrite) == [MemoryWrite(request.cqid, written << 6, pattern(4))]
    assert block.read_register(model.REG_TRK_LIVE) == 0

    # the freed entry takes a prefetch, whose install waits for the write response
    prefetched = line_address(1, 6, 9)
    [again] = only(block.prefetch(prefetched, 20), D2HRequest)
    assert again.cqid == request.cqid
    block.go(again.cqid, model.E)
    block.fill(again.cqid, pattern(9))
    assert block.read_register(model.REG_TRK_LIVE) == 1
    output = block.memory_response(request.cqid)
    assert only(output, EngineResponse) == [EngineResponse(7, model.OK)]
    assert block.read_register(model.REG_TRK_LIVE) == 0
    response, _ = snoop_answer(block, model.SNP_CUR, prefetched)
    assert response.state == model.E


def test_r3_snoop_keeps_order_behind_stalled_stash_and_install():
    block = ready_block()
    fill_set_dirty(block, 1, 9)
    for tag in range(3, 3 + model.DECLINE_SLOTS):
        output = block.stash(line_address(1, 9, tag), tag, pattern(tag), dirty=True)
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_DECLINE, tag)]

    # the next decline finds every slot busy and stalls bank 1
    stalled = block.stash(line_address(1, 9, 40), 40, pattern(40), dirty=True)
    assert not only(stalled, D2HResponse)
    target = line_address(1, 10, 41)
    output = block.stash(target, 41, pattern(41), dirty=True)
    output += block.snoop(model.SNP_DATA, target, 42)
    assert not only(output, D2HResponse)

    output = block.memory_response(model.DECLINE_ID_BASE)
    assert only(output, D2HResponse) == [
        D2HResponse(model.STASH_DECLINE, 40),
        D2HResponse(model.STASH_ACCEPT, 41),
        D2HResponse(model.SNOOP_RESPONSE, 42, model.M, True),
    ]
    assert only(output, D2HData) == [D2HData(42, pattern(41))]

    pending = line_address(3, 2, 50)
    [request] = only(block.prefetch(pending, 50), D2HRequest)
    block.set_install_hold(True)
    block.go(request.cqid, model.E)
    block.fill(request.cqid, pattern(50))
    response, data = snoop_answer(block, model.SNP_DATA, pending)
    assert (response.state, data) == (model.E, None)
    block.set_install_hold(False)
    response, _ = snoop_answer(block, model.SNP_CUR, pending)
    assert response.state == model.S


def test_r4_no_deadlock_with_go_withheld():
    block = ready_block()
    requests = []
    for index in range(model.TRK_ENTRIES + 8):
        output = block.engine_request(line_address(index % 4, index, 100), tag=index, write=True, data=pattern(index))
        requests += only(output, D2HRequest)
    assert len(requests) == model.TRK_ENTRIES
    assert len(block.engine_waiting) == 8

    for tag in range(20):
        output = block.stash(line_address(tag % 4, 64 + tag, 7), tag, pattern(tag), dirty=True)
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_ACCEPT, tag)]

    completed = []
    while requests:
        output = block.go(requests.pop(0).cqid, model.M)
        requests += only(output, D2HRequest)
        completed += only(output, EngineResponse)
    assert sorted(response.tag for response in completed) == list(range(model.TRK_ENTRIES + 8))
    assert block.read_register(model.REG_TRK_LIVE) == 0

    for index in range(model.TRK_ENTRIES + 8):
        response, data = snoop_answer(block, model.SNP_CUR, line_address(index % 4, index, 100))
        assert (response.state, data.data) == (model.M, pattern(index))


def test_r5_each_reset_alone():
    block = ready_block()
    block.write_register(model.REG_IRQ_MASK, 0x1F)
    block.write_register(model.REG_INJECT, model.INJECT_DATA_SINGLE)
    address = line_address(0, 1, 1)
    block.stash(address, 1, pattern(1), dirty=True)

    block.reset_core()
    assert block.read_register(model.REG_IRQ_MASK) == 0x1F
    assert block.read_register(model.REG_INJECT) == model.INJECT_DATA_SINGLE
    assert block.read_register(model.REG_READY) == 0
    block.write_register(model.REG_IRQ_MASK, 0x3)
    assert block.read_register(model.REG_IRQ_MASK) == 0x3

    block.finish_sweep()
    give_credits(block)
    assert block.read_register(model.REG_READY) == 1
    response, _ = snoop_answer(block, model.SNP_CUR, address)
    assert response.state == model.I

    block.stash(address, 2, pattern(2), dirty=True)
    block.reset_config()
    assert block.read_register(model.REG_IRQ_MASK) == 0
    assert block.read_register(model.REG_INJECT) == model.INJECT_OFF
    response, data = snoop_answer(block, model.SNP_CUR, address)
    assert (response.state, data.data) == (model.M, pattern(2))
    assert block.read_register(model.REG_READY) == 1


def test_r6_host_credits_across_core_reset():
    block = ready_block()
    assert block.host_credits == model.INITIAL_CREDITS
    block.reset_core()
    assert block.host_credits == {channel: 0 for channel in model.INITIAL_CREDITS}
    with pytest.raises(model.StimulusError):
        block.stash(line_address(0, 0, 1), 1, pattern(1))

    output = block.finish_sweep()
    for channel, count in model.INITIAL_CREDITS.items():
        assert output.count(CreditReturn(channel)) == count
    block.host_credit("d2h_rsp", 1)
    output = block.stash(line_address(0, 0, 1), 1, pattern(1))
    assert D2HResponse(model.STASH_ACCEPT, 1) in output
    assert block.host_credits == model.INITIAL_CREDITS


def test_r7_error_strobes_counted_once():
    block = ready_block()
    block.write_register(model.REG_INJECT, model.INJECT_DATA_DOUBLE)
    address = line_address(3, 3, 3)
    block.stash(address, 1, pattern(1))
    for tag in range(2):
        [response] = only(block.engine_request(address, tag), EngineResponse)
        assert response.status == model.UNCORRECTABLE
    assert block.read_register(model.REG_CNT_UNCORR) == 2
    assert block.read_register(model.REG_STATUS) == model.STATUS_UNCORRECTABLE
    assert not block.irq
    block.write_register(model.REG_IRQ_MASK, model.STATUS_UNCORRECTABLE)
    assert block.irq

    block.write_register(model.REG_STATUS, model.STATUS_UNCORRECTABLE)
    assert block.read_register(model.REG_STATUS) == 0
    assert not block.irq
    block.engine_request(address, 2)
    assert block.read_register(model.REG_STATUS) == model.STATUS_UNCORRECTABLE
    assert block.read_register(model.REG_CNT_UNCORR) == 3

    block.write_register(model.REG_INJECT, model.INJECT_TAG_PARITY)
    parity_address = line_address(2, 8, 9)
    block.stash(parity_address, 2, pattern(2), dirty=True)
    response, data = snoop_answer(block, model.SNP_CUR, parity_address)
    assert (response.state, data) == (model.I, None)
    assert block.read_register(model.REG_CNT_PARITY) == 1
    assert block.read_register(model.REG_STATUS) & model.STATUS_PARITY

    # the next tag write of the set clears the failing way
    kept = line_address(2, 8, 10)
    block.write_register(model.REG_INJECT, model.INJECT_OFF)
    block.stash(kept, 3, pattern(3))
    assert block.read_register(model.REG_CNT_PARITY) == 2
    block.write_register(model.REG_INJECT, model.INJECT_TAG_PARITY)
    block.stash(parity_address, 4, pattern(4), dirty=True)
    block.write_register(model.REG_INJECT, model.INJECT_OFF)
    snoop_answer(block, model.SNP_DATA, kept)
    assert block.read_register(model.REG_CNT_PARITY) == 3
    response, _ = snoop_answer(block, model.SNP_CUR, parity_address)
    assert response.state == model.I
    assert block.read_register(model.REG_CNT_PARITY) == 3


def test_r10_data_snoops_to_pending_lines():
    block = ready_block()
    addresses = [line_address(index % 4, index, 200 + index) for index in range(model.TRK_ENTRIES)]
    requests = []
    for uqid, address in enumerate(addresses):
        requests += only(block.prefetch(address, uqid), D2HRequest)
    assert block.read_register(model.REG_TRK_LIVE) == model.TRK_ENTRIES

    block.set_install_hold(True)
    for request in requests:
        block.go(request.cqid, model.M if request.cqid % 2 else model.E)
        block.fill(request.cqid, pattern(request.address))
    for request in requests:
        response, data = snoop_answer(block, model.SNP_DATA, request.address)
        if request.cqid % 2:
            assert (response.state, data.data) == (model.M, pattern(request.address))
        else:
            assert (response.state, data) == (model.E, None)

    block.set_install_hold(False)
    assert block.read_register(model.REG_TRK_LIVE) == 0
    for address in addresses:
        response, data = snoop_answer(block, model.SNP_CUR, address)
        assert (response.state, data) == (model.S, None)


def test_case1_second_miss_waits_and_installs_keep_newest():
    block = ready_block()
    address = line_address(1, 20, 5)
    output = block.engine_request(address, tag=1) + block.engine_request(address, tag=2)
    [request] = only(output, D2HRequest)
    assert block.read_register(model.REG_TRK_LIVE) == 1
    block.go(request.cqid, model.E)
    output = block.fill(request.cqid, pattern(5))
    assert only(output, EngineResponse) == [
        EngineResponse(1, model.OK, pattern(5)),
        EngineResponse(2, model.OK, pattern(5)),
    ]
    assert not only(output, D2HRequest)

    stashed = line_address(1, 21, 6)
    [request] = only(block.engine_request(stashed, tag=3), D2HRequest)
    block.stash(stashed, 9, pattern(60), dirty=True)
    block.set_install_hold(True)
    block.go(request.cqid, model.M)
    output = block.fill(request.cqid, pattern(6))
    assert only(output, EngineResponse) == [EngineResponse(3, model.OK, pattern(6))]

    # the stash reached its bank before the GO and the fill, so the install granted M replaces it
    response, data = snoop_answer(block, model.SNP_CUR, stashed)
    assert (response.state, data.data) == (model.M, pattern(6))
    block.set_install_hold(False)
    response, data = snoop_answer(block, model.SNP_DATA, stashed)
    assert (response.state, data.data) == (model.M, pattern(6))

    [request] = only(block.engine_request(stashed, tag=4, write=True, data=pattern(61)), D2HRequest)
    assert request.opcode == model.OWN_NO_DATA
    output = block.go(request.cqid, model.M)
    assert only(output, EngineResponse) == [EngineResponse(4, model.OK)]
    response, data = snoop_answer(block, model.SNP_CUR, stashed)
    assert (response.state, data.data) == (model.M, pattern(61))


def test_case2_declined_line_held_until_write_response():
    block = ready_block()
    fill_set_dirty(block, 0, 30)
    address = line_address(0, 30, 3)
    output = block.stash(address, 3, pattern(3), dirty=True)
    assert only(output, MemoryWrite) == [MemoryWrite(model.DECLINE_ID_BASE, address << 6, pattern(3))]

    output = block.stash(address, 6, pattern(6), dirty=True)
    output += block.snoop(model.SNP_INV, address, 4)
    output += block.engine_request(address, tag=5)
    assert not only(output, D2HResponse) and not only(output, D2HRequest) and not only(output, MemoryWrite)

    output = block.memory_response(model.DECLINE_ID_BASE)
    assert only(output, MemoryWrite) == [MemoryWrite(model.DECLINE_ID_BASE, address << 6, pattern(6))]
    assert only(output, D2HResponse) == [D2HResponse(model.STASH_DECLINE, 6)]
    assert not only(output, D2HRequest)

    output = block.memory_response(model.DECLINE_ID_BASE)
    assert only(output, D2HResponse) == [D2HResponse(model.SNOOP_RESPONSE, 4, model.I, False)]
    assert [request.opcode for request in only(output, D2HRequest)] == [model.RD_SHARED]


def test_case3_prefetch_without_entry_is_dropped():
    block = ready_block()
    for index in range(model.TRK_ENTRIES):
        block.engine_request(line_address(2, index, 300), tag=index, write=True, data=index)
    assert block.read_register(model.REG_TRK_LIVE) == model.TRK_ENTRIES

    address = line_address(2, 100, 301)
    output = block.prefetch(address, 1)
    assert output == [CreditReturn("h2d_req")]
    assert block.read_register(model.REG_TRK_LIVE) == model.TRK_ENTRIES
    response, _ = snoop_answer(block, model.SNP_CUR, address)
    assert response.state == model.I


def test_case4_snoop_answer_by_entry_progress():
    block = ready_block()
    address = line_address(3, 40, 8)
    [request] = only(block.engine_request(address, tag=1), D2HRequest)

    response, _ = snoop_answer(block, model.SNP_CUR, address, 1)
    assert response.state == model.I

    block.go(request.cqid, model.M)
    assert not only(block.snoop(model.SNP_CUR, address, 2), D2HResponse)
    other = line_address(2, 40, 8)
    block.stash(other, 30, pattern(30))
    output = block.snoop(model.SNP_CUR, other, 31)
    assert not only(output, D2HResponse)
    assert len(block.ingress) == 1
    output = block.fill(request.cqid, pattern(8))
    assert only(output, D2HResponse) == [
        D2HResponse(model.SNOOP_RESPONSE, 2, model.M, True),
        D2HResponse(model.SNOOP_RESPONSE, 31, model.E, False),
    ]
    assert only(output, D2HData) == [D2HData(2, pattern(8))]
    response, data = snoop_answer(block, model.SNP_CUR, address, 3)
    assert (response.state, data.data) == (model.M, pattern(8))

    # engine write over a shared copy
    block.snoop(model.SNP_DATA, address, 4)
    [request] = only(block.engine_request(address, tag=2, write=True, data=pattern(9)), D2HRequest)
    response, _ = snoop_answer(block, model.SNP_CUR, address, 5)
    assert response.state == model.S

    block.set_install_hold(True)
    block.go(request.cqid, model.M)
    response, data = snoop_answer(block, model.SNP_DATA, address, 6)
    assert (response.state, data.data) == (model.M, pattern(9))
    block.set_install_hold(False)
    response, data = snoop_answer(block, model.SNP_CUR, address, 7)
    assert (response.state, data) == (model.S, None)
    [response] = only(block.engine_request(address, tag=3), EngineResponse)
    assert response.data == pattern(9)


def test_case5_d2h_credits_follow_first_block_credit():
    block = model.Block()
    with pytest.raises(model.StimulusError):
        block.host_credit("d2h_rsp")
    output = block.finish_sweep()
    assert output[0] == CreditReturn("h2d_req")

    output = block.stash(line_address(0, 0, 1), 1, pattern(1))
    assert not only(output, D2HResponse)
    output = block.host_credit("d2h_rsp")
    assert output == [D2HResponse(model.STASH_ACCEPT, 1)]

    dirty = line_address(0, 0, 2)
    block.stash(dirty, 2, pattern(2), dirty=True)
    block.snoop(model.SNP_CUR, dirty, 3)
    assert block.host_credit("d2h_rsp", 2) == [D2HResponse(model.STASH_ACCEPT, 2)]
    assert block.host_credit("d2h_data") == [
        D2HResponse(model.SNOOP_RESPONSE, 3, model.M, True),
        D2HData(3, pattern(2)),
    ]
    with pytest.raises(model.StimulusError):
        block.host_credit("d2h_req", model.D2H_CREDIT_MAX + 1)


def test_case6_stalled_engine_does_not_block_bank():
    block = ready_block()
    addresses = [line_address(1, index, 400) for index in range(model.ENGINE_RETURN_SLOTS + 1)]
    for uqid, address in enumerate(addresses):
        block.stash(address, uqid, pattern(uqid))

    block.set_engine_ready(False)
    for tag, address in enumerate(addresses):
        assert not only(block.engine_request(address, tag), EngineResponse)
    assert len(block.engine_waiting) == 1

    response, _ = snoop_answer(block, model.SNP_CUR, addresses[0])
    assert response.state == model.E
    output = block.stash(line_address(1, 50, 401), 9, pattern(9))
    assert D2HResponse(model.STASH_ACCEPT, 9) in output

    output = block.set_engine_ready(True)
    assert sorted(response.tag for response in only(output, EngineResponse)) == list(range(len(addresses)))
    assert all(response.data == pattern(response.tag) for response in only(output, EngineResponse))


def test_victim_select_order_and_round_robin():
    block = ready_block()
    bank = block.banks[0]
    block.stash(line_address(0, 7, 1), 1, pattern(1))
    block.stash(line_address(0, 7, 2), 2, pattern(2), dirty=True)
    block.stash(line_address(0, 7, 3), 3, pattern(3))
    assert [way.tag for way in bank.sets[7]] == [3, 2]
    assert bank.round_robin == 0

    block.snoop(model.SNP_DATA, line_address(0, 7, 2), 4)
    for tag, way in ((5, 0), (6, 1), (8, 0)):
        block.stash(line_address(0, 7, tag), tag, pattern(tag))
        assert bank.sets[7][way].tag == tag


def test_sec_ded_and_protocol_errors():
    block = ready_block()
    block.write_register(model.REG_INJECT, model.INJECT_DATA_SINGLE)
    address = line_address(2, 2, 2)
    block.stash(address, 1, pattern(1), dirty=True)
    [response] = only(block.engine_request(address, 1), EngineResponse)
    assert (response.status, response.data) == (model.CORRECTED, pattern(1))
    block.write_register(model.REG_INJECT, model.INJECT_DATA_DOUBLE)
    block.engine_request(address, 2, write=True, data=pattern(2))
    response, data = snoop_answer(block, model.SNP_INV, address)
    assert (response.state, data.poison) == (model.M, True)
    assert block.read_register(model.REG_CNT_CORR) == 1
    assert block.read_register(model.REG_CNT_UNCORR) == 1

    output = block.host_request(6, address, 3)
    assert output == [CreditReturn("h2d_req")]
    block.write_register(model.REG_STATUS, model.STATUS_MASK)
    block.fill(5, pattern(5))
    block.go(6, model.E)
    assert block.read_register(model.REG_STATUS) == model.STATUS_PROTOCOL


def test_status_set_wins_over_clear_in_same_cycle():
    registers = model.Registers()
    registers.cycle(set_bits=model.STATUS_PARITY)
    registers.cycle(set_bits=model.STATUS_UNCORRECTABLE, clear_bits=model.STATUS_UNCORRECTABLE | model.STATUS_PARITY)
    assert registers.status == model.STATUS_UNCORRECTABLE
    registers.cycle(clear_bits=model.STATUS_UNCORRECTABLE)
    assert registers.status == 0


def test_counters_saturate_at_16_bits():
    block = ready_block()
    registers = block.registers
    for _ in range(model.COUNTER_MAX + 3):
        registers.cycle(corrected=1, parity_errors=1)
    registers.cycle(uncorrectable=model.COUNTER_MAX + 1)
    assert block.read_register(model.REG_CNT_CORR) == 0xFFFF
    assert block.read_register(model.REG_CNT_UNCORR) == 0xFFFF
    assert block.read_register(model.REG_CNT_PARITY) == 0xFFFF
    block.write_register(model.REG_CNT_CORR, 0)
    assert block.read_register(model.REG_CNT_CORR) == 0xFFFF


def test_register_map():
    block = ready_block()
    assert block.read_register(model.REG_ID) == model.ID_VALUE
    assert block.read_register(0x100) == 0
    block.write_register(model.REG_IRQ_MASK, 0xFFFFFFFF, strobe=0b1110)
    assert block.read_register(model.REG_IRQ_MASK) == 0
    block.write_register(model.REG_IRQ_MASK, 0xFFFFFFFF, strobe=0b0001)
    assert block.read_register(model.REG_IRQ_MASK) == 0x1F
    block.write_register(model.REG_ID, 0)
    assert block.read_register(model.REG_ID) == model.ID_VALUE


def test_go_without_ownership_installs_nothing():
    block = ready_block()
    read_address = line_address(0, 60, 11)
    [request] = only(block.engine_request(read_address, tag=1), D2HRequest)
    block.go(request.cqid, model.I)
    output = block.fill(request.cqid, pattern(11))
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK, pattern(11))]
    assert block.read_register(model.REG_TRK_LIVE) == 0
    response, _ = snoop_answer(block, model.SNP_CUR, read_address)
    assert response.state == model.I

    write_address = line_address(0, 61, 12)
    [request] = only(block.engine_request(write_address, tag=2, write=True, data=pattern(12)), D2HRequest)
    output = block.go(request.cqid, model.I)
    assert only(output, EngineResponse) == [EngineResponse(2, model.OK)]
    response, _ = snoop_answer(block, model.SNP_CUR, write_address)
    assert response.state == model.I
    assert block.read_register(model.REG_STATUS) == 0

    [request] = only(block.prefetch(write_address, 3), D2HRequest)
    block.go(request.cqid, model.E)
    with pytest.raises(model.StimulusError):
        block.go(request.cqid, model.E)


def stall_bank(block, bank):
    """Fills every decline slot from one dirty set, so that the next decline holds the bank."""
    fill_set_dirty(block, bank, 9)
    for tag in range(3, 3 + model.DECLINE_SLOTS):
        block.stash(line_address(bank, 9, tag), tag, pattern(tag), dirty=True)
    assert not only(block.stash(line_address(bank, 9, 40), 40, pattern(40), dirty=True), D2HResponse)


def victim_set(block, bank, set_index):
    for tag in (1, 2):
        output = block.stash(line_address(bank, set_index, tag), 100 + tag, pattern(100 + tag))
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_ACCEPT, 100 + tag)]


@pytest.mark.parametrize("revision", ["A", "B"])
def test_revision_b_stash_beside_waiting_engine_read(revision):
    block = ready_block(revision=revision)
    victim_set(block, 1, 12)
    stall_bank(block, 1)
    stashed = line_address(1, 12, 3)
    block.stash(stashed, 50, pattern(50))
    block.engine_request(line_address(1, 12, 1), tag=5)
    output = block.memory_response(model.DECLINE_ID_BASE)

    responses = only(output, D2HResponse)
    assert responses[0] == D2HResponse(model.STASH_DECLINE, 40)
    if revision == "A":
        assert responses[1] == D2HResponse(model.STASH_ACCEPT, 50)
        assert [way.tag for way in block.banks[1].sets[12]] == [3, 2]
        assert only(output, D2HRequest)[0].address == line_address(1, 12, 1)
    else:
        # the decline waits for a second free slot, and the read behind it waits with it
        assert responses[1:] == []
        output += block.memory_response(model.DECLINE_ID_BASE + 1)
        assert only(output, D2HResponse)[1] == D2HResponse(model.STASH_DECLINE, 50)
        assert [way.tag for way in block.banks[1].sets[12]] == [1, 2]
        assert only(output, EngineResponse) == [EngineResponse(5, model.OK, pattern(101))]
        assert not only(output, D2HRequest)
        slot = next(awid for awid, address in block.inflight.items() if address == stashed)
        assert MemoryWrite(slot, stashed << 6, pattern(50)) in only(output, MemoryWrite)


@pytest.mark.parametrize("revision", ["A", "B"])
def test_revision_b_counts_only_waiting_reads_of_the_set(revision):
    block = ready_block(revision=revision)
    for set_index in (12, 13, 14, 15):
        victim_set(block, 1, set_index)
    stall_bank(block, 1)

    # a read ahead of the stash, a read of another set, an engine write and a prefetch of the set behind it
    block.engine_request(line_address(1, 12, 1), tag=5)
    block.stash(line_address(1, 12, 3), 50, pattern(50))
    block.stash(line_address(1, 13, 3), 51, pattern(51))
    block.engine_request(line_address(1, 20, 1), tag=6)
    block.stash(line_address(1, 14, 3), 52, pattern(52))
    block.engine_request(line_address(1, 14, 1), tag=7, write=True, data=pattern(7))
    output = block.memory_response(model.DECLINE_ID_BASE)
    block.prefetch(line_address(1, 15, 1), 60)
    output += block.stash(line_address(1, 15, 3), 53, pattern(53))
    assert [response for response in only(output, D2HResponse) if 50 <= response.uqid < 60] == [
        D2HResponse(model.STASH_ACCEPT, uqid) for uqid in (50, 51, 52, 53)
    ]


@pytest.mark.parametrize("revision", ["A", "B"])
def test_revision_b_keeps_the_base_rules(revision):
    block = ready_block(revision=revision)

    # a free way, a hit and a parity error leave the stash accepted beside a waiting read
    block.stash(line_address(2, 30, 1), 1, pattern(1))
    block.stash(line_address(2, 31, 1), 2, pattern(2))
    block.write_register(model.REG_INJECT, model.INJECT_TAG_PARITY)
    block.stash(line_address(2, 31, 2), 3, pattern(3))
    block.write_register(model.REG_INJECT, model.INJECT_OFF)
    victim_set(block, 2, 32)
    stall_bank(block, 2)
    block.stash(line_address(2, 30, 2), 10, pattern(10))
    block.engine_request(line_address(2, 30, 1), tag=1)
    block.stash(line_address(2, 31, 3), 11, pattern(11))
    block.engine_request(line_address(2, 31, 2), tag=2)
    block.stash(line_address(2, 32, 1), 12, pattern(12), dirty=True)
    block.engine_request(line_address(2, 32, 2), tag=3)
    output = block.memory_response(model.DECLINE_ID_BASE)
    assert [response for response in only(output, D2HResponse) if response.uqid in (10, 11, 12)] == [
        D2HResponse(model.STASH_ACCEPT, uqid) for uqid in (10, 11, 12)
    ]
    assert block.read_register(model.REG_CNT_PARITY) == 1
    assert [way.tag for way in block.banks[2].sets[31]] == [1, 3]


def test_revision_must_be_a_or_b():
    with pytest.raises(ValueError):
        model.Block(revision="C")


def answer_writes(block, output):
    """Answers every memory write in order and returns the last line written to each address."""
    written = {}
    pending = only(output, MemoryWrite)
    while pending:
        write = pending.pop(0)
        written[write.address >> 6] = write.data
        more = block.memory_response(write.awid)
        output += more
        pending += only(more, MemoryWrite)
    return written


@pytest.mark.parametrize("granted", [model.I, model.E])
def test_waiting_snoop_lets_stashes_and_the_fill_pass(granted):
    block = ready_block()
    address = line_address(2, 10, 5)
    [request] = only(block.engine_request(address, tag=1), D2HRequest)
    assert only(block.stash(address, 1, pattern(1), dirty=True), D2HResponse) == [D2HResponse(model.STASH_ACCEPT, 1)]
    block.go(request.cqid, granted)

    # the snoop waits for the fill, and 24 dirty stashes of its bank go on
    output = block.snoop(model.SNP_CUR, address, 2)
    for uqid in range(3, 27):
        output += block.stash(line_address(2, 20 + uqid, 7), uqid, pattern(uqid), dirty=True)
    assert only(output, D2HResponse) == [D2HResponse(model.STASH_ACCEPT, uqid) for uqid in range(3, 27)]
    assert block.host_credits["h2d_data"] == model.INITIAL_CREDITS["h2d_data"]

    output = block.fill(request.cqid, pattern(5))
    assert only(output, D2HResponse) == [D2HResponse(model.SNOOP_RESPONSE, 2, model.M, True)]
    assert only(output, D2HData) == [D2HData(2, pattern(1))]
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK, pattern(5))]
    assert block.read_register(model.REG_TRK_LIVE) == 0


@pytest.mark.parametrize("granted", [model.S, model.E])
def test_declined_stash_after_the_fill_leaves_no_install(granted):
    block = ready_block()
    fill_set_dirty(block, 1, 40)
    address = line_address(1, 40, 3)
    [request] = only(block.engine_request(address, tag=1), D2HRequest)
    block.fill(request.cqid, pattern(30))

    output = block.stash(address, 5, pattern(33), dirty=True)
    assert only(output, D2HResponse) == [D2HResponse(model.STASH_DECLINE, 5)]
    assert answer_writes(block, output) == {address: pattern(33)}
    response, data = snoop_answer(block, model.SNP_INV, line_address(1, 40, 1))
    assert (response.state, data.data) == (model.M, pattern(1))

    # the way freed by the snoop stays empty
    output = block.go(request.cqid, granted)
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK, pattern(30))]
    assert block.read_register(model.REG_TRK_LIVE) == 0
    [again] = only(block.engine_request(address, tag=2), D2HRequest)
    assert again.opcode == model.RD_SHARED


@pytest.mark.parametrize("held", [False, True])
@pytest.mark.parametrize("full", [False, True])
def test_stash_after_an_owned_go_keeps_its_line(full, held):
    block = ready_block()
    fill_set_dirty(block, 3, 50, tags=(1, 2) if full else (1,))
    address = line_address(3, 50, 3)
    [request] = only(block.engine_request(address, tag=1), D2HRequest)

    # with the install held the stash reaches the bank first, otherwise the install does
    block.set_install_hold(held)
    block.go(request.cqid, model.M)
    output = block.fill(request.cqid, pattern(30))
    output += block.stash(address, 5, pattern(32), dirty=True)
    output += block.set_install_hold(False)
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK, pattern(30))]
    written = answer_writes(block, output)
    assert block.read_register(model.REG_TRK_LIVE) == 0
    if full:
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_DECLINE, 5)]
        assert written == {address: pattern(32)}
        response, _ = snoop_answer(block, model.SNP_CUR, address)
        assert response.state == model.I
    else:
        assert only(output, D2HResponse) == [D2HResponse(model.STASH_ACCEPT, 5)]
        response, data = snoop_answer(block, model.SNP_CUR, address)
        assert (response.state, data.data) == (model.M, pattern(32))


@pytest.mark.parametrize("granted", [model.S, model.E, model.M])
def test_stash_ahead_of_go_and_fill_keeps_its_line_against_a_clean_install(granted):
    block = ready_block()
    address = line_address(0, 80, 4)
    [request] = only(block.prefetch(address, 1), D2HRequest)
    block.stash(address, 2, pattern(2), dirty=True)
    block.go(request.cqid, granted)
    block.fill(request.cqid, pattern(40))
    assert block.read_register(model.REG_TRK_LIVE) == 0
    response, data = snoop_answer(block, model.SNP_CUR, address)
    assert (response.state, data.data) == (model.M, pattern(40) if granted == model.M else pattern(2))


@pytest.mark.parametrize("after_go", [False, True])
def test_stash_beside_an_engine_write_is_ordered_at_the_go(after_go):
    block = ready_block()
    address = line_address(2, 90, 6)
    [request] = only(block.engine_request(address, tag=1, write=True, data=pattern(61)), D2HRequest)
    assert request.opcode == model.OWN_NO_DATA
    block.set_install_hold(True)
    if after_go:
        output = block.go(request.cqid, model.M)
        output += block.stash(address, 2, pattern(62), dirty=True)
    else:
        output = block.stash(address, 2, pattern(62), dirty=True)
        output += block.go(request.cqid, model.M)
    output += block.set_install_hold(False)
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK)]
    assert block.read_register(model.REG_TRK_LIVE) == 0
    response, data = snoop_answer(block, model.SNP_CUR, address)
    assert (response.state, data.data) == (model.M, pattern(62) if after_go else pattern(61))


def test_one_credit_per_channel_makes_progress():
    block = model.Block()
    block.finish_sweep()
    for channel in model.D2H_CHANNELS:
        block.host_credit(channel)

    # an accept spends the response credit ahead of a forwarding snoop response
    stashed = line_address(0, 3, 1)
    consume(block, block.stash(stashed, 1, pattern(1), dirty=True))
    output = consume(block, block.stash(line_address(3, 3, 2), 2, pattern(2)) + block.snoop(model.SNP_CUR, stashed, 3))
    assert only(output, D2HResponse) == [
        D2HResponse(model.STASH_ACCEPT, 2),
        D2HResponse(model.SNOOP_RESPONSE, 3, model.M, True),
    ]

    # a snoop answered without data, a forwarding one of another bank and an accept, on one credit each
    clean = line_address(1, 4, 5)
    consume(block, block.stash(clean, 4, pattern(4)))
    output = block.snoop(model.SNP_CUR, clean, 5)
    output += block.snoop(model.SNP_CUR, stashed, 6)
    output += block.stash(line_address(2, 4, 7), 7, pattern(7))
    output = consume(block, output)
    assert only(output, D2HResponse) == [
        D2HResponse(model.SNOOP_RESPONSE, 5, model.E, False),
        D2HResponse(model.SNOOP_RESPONSE, 6, model.M, True),
        D2HResponse(model.STASH_ACCEPT, 7),
    ]
    assert only(output, D2HData) == [D2HData(6, pattern(1))]


def test_fill_for_an_entry_that_waits_for_none_changes_nothing():
    block = ready_block()
    address = line_address(0, 70, 4)
    [request] = only(block.engine_request(address, tag=1), D2HRequest)
    block.fill(request.cqid, pattern(40))
    assert block.fill(request.cqid, pattern(41)) == [CreditReturn("h2d_data")]
    assert block.read_register(model.REG_STATUS) == model.STATUS_PROTOCOL
    output = block.go(request.cqid, model.M)
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK, pattern(40))]
    [response] = only(block.engine_request(address, tag=2), EngineResponse)
    assert response.data == pattern(40)

    # an own-without-data takes no fill
    block.write_register(model.REG_STATUS, model.STATUS_MASK)
    written = line_address(0, 71, 4)
    [request] = only(block.engine_request(written, tag=3, write=True, data=pattern(42)), D2HRequest)
    assert block.fill(request.cqid, pattern(43)) == [CreditReturn("h2d_data")]
    assert block.read_register(model.REG_STATUS) == model.STATUS_PROTOCOL
    block.go(request.cqid, model.M)
    response, data = snoop_answer(block, model.SNP_CUR, written)
    assert (response.state, data.data) == (model.M, pattern(42))


def test_prefetch_beside_a_live_write_of_its_line_is_dropped():
    block = ready_block()
    fill_set_dirty(block, 1, 60)
    address = line_address(1, 60, 3)
    [first] = only(block.prefetch(address, 10), D2HRequest)
    assert not only(block.engine_request(address, tag=1, write=True, data=pattern(7)), D2HRequest)

    # the prefetch's clean install is refused, and the write then enters and misses
    block.go(first.cqid, model.E)
    [write] = only(block.fill(first.cqid, pattern(3)), D2HRequest)
    assert write.opcode == model.OWN_NO_DATA

    assert not only(block.prefetch(address, 11), D2HRequest)
    assert block.read_register(model.REG_TRK_LIVE) == 1
    output = block.go(write.cqid, model.M)
    assert answer_writes(block, output) == {address: pattern(7)}
    assert only(output, EngineResponse) == [EngineResponse(1, model.OK)]
    assert block.read_register(model.REG_TRK_LIVE) == 0
