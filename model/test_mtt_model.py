# Chital-MTT reference model tests

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import mtt_model as m

KEY_BASE = 0x1_0000_0000
TABLE_PAGE = 0x80000
DOMAIN = 5
START_PAGE = 0x12345


def make_model(pages=16, rights=0xF, writable=1):
    model = m.MttModel()
    model.command(m.SET_KEY_BASE, KEY_BASE & 0xFFFFFFFF, KEY_BASE >> 32)
    model.command(m.ENABLE, 1)
    for queue in range(8):
        model.set_domain(queue, DOMAIN)
    model.write_key(7, m.KeyEntry(1, rights, 0x5A, DOMAIN, START_PAGE, pages, TABLE_PAGE))
    for relative in range(pages):
        model.write_page(TABLE_PAGE, relative, m.PageEntry(1, writable, 0x40 + relative, 0x900 + relative))
    return model


def request(queue=1, key_index=7, variant=0x5A, page=0, offset=0, length=64, access=m.LOCAL_READ):
    return m.request_word(queue, key_index, variant, ((START_PAGE + page) << 12) + offset, length, access)


def last_response(model):
    return m.decode_response(model.responses[-1][1])


def test_field_positions():
    word = m.request_word(0x3FF, 0xABCDEF, 0x12, 0xFFFF_8765_4321_0FED, 0xFFFFF, 3)
    assert word & 0x3FF == 0x3FF
    assert (word >> 10) & 0xFF == 0x12
    assert (word >> 18) & 0xFFFFFF == 0xABCDEF
    assert (word >> 42) & ((1 << 64) - 1) == 0xFFFF_8765_4321_0FED
    assert (word >> 106) & 0xFFFFF == 0xFFFFF
    assert word >> 126 == 3
    response = m.decode_response(m.response_word(5, 6, 0xA_BCDE_F012_3456, 0x1000, 2, 0x77))
    assert response == {"queue": 5, "status": 6, "address": 0xA_BCDE_F012_3456, "length": 0x1000,
                        "access": 2, "attributes": 0x77}
    event = m.decode_event(m.event_word(9, 0x1FF, 5, 1, 0xABCDEF12, 0x1234_5678_9ABC, 3, 0xC))
    assert event["slot"] == 0x1FF and event["cause"] == 5 and event["key"] == 0xABCDEF12
    assert event["address"] == 0x1234_5678_9ABC and event["tag"] == 0xC


def test_hit_address_and_length():
    model = make_model()
    model.submit(request(page=3, offset=0x123, length=100))
    response = last_response(model)
    assert response["status"] == m.OK
    assert response["address"] == (0x903 << 12) | 0x123
    assert response["length"] == 100 and response["attributes"] == 0x43


def test_segment_on_page_boundary():
    model = make_model()
    model.submit(request(page=15, offset=0xF00, length=0x100))
    response = last_response(model)
    assert response["status"] == m.OK and response["length"] == 0x100
    model.submit(request(page=15, offset=0xF00, length=0x101))
    assert last_response(model)["status"] == m.BOUNDS
    model.submit(request(page=14, offset=0xF00, length=0x101))
    response = last_response(model)
    assert response["status"] == m.OK and response["length"] == 0x100


def test_status_codes_in_order():
    model = make_model(rights=0b0101)
    model.submit(request(length=0, variant=0x00))
    assert last_response(model)["status"] == m.LENGTH
    model.submit(request(variant=0x00, queue=9))
    assert last_response(model)["status"] == m.VARIANT
    model.submit(request(queue=9))
    assert last_response(model)["status"] == m.DOMAIN
    model.set_domain(2, DOMAIN + 1)
    model.submit(request(queue=2))
    assert last_response(model)["status"] == m.DOMAIN
    for access, status in ((0, m.OK), (1, m.RIGHTS), (2, m.OK), (3, m.RIGHTS)):
        model.submit(request(access=access))
        assert last_response(model)["status"] == status
    model.submit(m.request_word(1, 7, 0x5A, (1 << 48) | (START_PAGE << 12), 8, 0))
    assert last_response(model)["status"] == m.BOUNDS
    model.submit(request(page=-1, offset=0xFFF, length=2))
    assert last_response(model)["status"] == m.BOUNDS


def test_top_of_address_space():
    model = make_model()
    top_page = (1 << 36) - 2
    model.write_key(8, m.KeyEntry(1, 0xF, 1, DOMAIN, top_page, 2, TABLE_PAGE + 1))
    model.write_page(TABLE_PAGE + 1, 1, m.PageEntry(1, 1, 0, 0x55))
    model.submit(m.request_word(1, 8, 1, (1 << 48) - 16, 16, 0))
    assert last_response(model)["status"] == m.OK
    model.submit(m.request_word(1, 8, 1, (1 << 48) - 16, 17, 0))
    assert last_response(model)["status"] == m.BOUNDS


def test_bounds_before_table_read():
    model = make_model()
    model.submit(request(page=0x900000, access=m.REMOTE_READ))
    assert last_response(model)["status"] == m.BOUNDS
    assert model.reads == [model.key_address(7)]
    assert not model.events


def test_invalid_key_fault_and_abort():
    model = make_model()
    model.write_key(7, m.KeyEntry(0, 0xF, 0x5A, DOMAIN, START_PAGE, 16, TABLE_PAGE))
    model.submit(request(queue=3, page=1))
    model.submit(request(queue=3, page=2, length=0))
    assert not model.responses
    event = m.decode_event(model.events[-1])
    assert event["cause"] == m.KEY_INVALID and event["queue"] == 3
    model.write_key(7, m.KeyEntry(1, 0xF, 0x5A, DOMAIN, START_PAGE, 16, TABLE_PAGE))
    model.command(m.RESOLVE, 3, event["slot"], (event["tag"] << 4) | m.ABORT)
    statuses = [response["status"] for response in model.responses_of(3)]
    assert statuses == [m.ABORTED, m.LENGTH]


def test_read_only_retry():
    model = make_model(writable=0)
    model.submit(request(page=4))
    assert last_response(model)["status"] == m.OK
    model.submit(request(page=4, access=m.LOCAL_WRITE))
    event = m.decode_event(model.events[-1])
    assert event["cause"] == m.READ_ONLY
    model.write_page(TABLE_PAGE, 4, m.PageEntry(1, 1, 0x44, 0x904))
    model.command(m.RESOLVE, 1, event["slot"], (event["tag"] << 4) | m.RETRY)
    response = last_response(model)
    assert response["status"] == m.OK and response["address"] >> 12 == 0x904


def test_bus_errors():
    model = make_model()
    model.memory.inject_bus_error(model.key_address(7))
    model.submit(request(queue=4))
    assert m.decode_event(model.events[-1])["cause"] == m.KEY_BUS_ERROR
    model.memory.inject_bus_error(TABLE_PAGE * 4096)
    model.submit(request(queue=5, page=0))
    assert m.decode_event(model.events[-1])["cause"] == m.TABLE_BUS_ERROR
    model.submit(request(queue=6, page=1))
    assert last_response(model)["address"] >> 12 == 0x901


def test_repeated_resolution_dropped():
    model = make_model()
    model.write_page(TABLE_PAGE, 2, m.PageEntry(0, 0, 0, 0))
    model.write_page(TABLE_PAGE, 3, m.PageEntry(0, 0, 0, 0))
    model.submit(request(queue=2, page=2))
    model.submit(request(queue=2, page=3))
    first = m.decode_event(model.events[-1])
    assert model.resolve(2, first["slot"], first["tag"], m.ABORT)
    second = m.decode_event(model.events[-1])
    assert second["slot"] != first["slot"] and second["tag"] == (first["tag"] + 1) % 16
    assert not model.resolve(2, first["slot"], first["tag"], m.ABORT)
    assert not model.resolve(1, 0, 0, m.RETRY)
    assert not model.resolve(2, second["slot"], first["tag"], m.ABORT)
    assert model.dropped == 3 and model.faults == 2
    assert model.resolve(2, second["slot"], second["tag"], m.ABORT)
    assert [response["status"] for response in model.responses_of(2)] == [m.ABORTED, m.ABORTED]


def test_repeated_retry_dropped():
    model = make_model()
    model.write_page(TABLE_PAGE, 2, m.PageEntry(0, 0, 0, 0))
    model.submit(request(queue=2, page=2))
    first = m.decode_event(model.events[-1])
    assert model.resolve(2, first["slot"], first["tag"], m.RETRY)
    second = m.decode_event(model.events[-1])
    assert second["slot"] == first["slot"] and second["tag"] != first["tag"]
    assert not model.resolve(2, first["slot"], first["tag"], m.RETRY)
    assert len(model.events) == 2 and model.dropped == 1


def test_invalidation_ends_old_entries():
    model = make_model()
    model.submit(request(page=5))
    model.write_key(7, m.KeyEntry(0, 0xF, 0x5A, DOMAIN, START_PAGE, 16, TABLE_PAGE))
    allowed = model.outcomes(m.Request.from_word(request(page=5)))
    assert {outcome.status for outcome in allowed} == {m.OK}
    assert {outcome.cause for outcome in allowed} == {0, m.KEY_INVALID}
    model.command(m.INV_KEY, 7)
    model.submit(request(page=5))
    assert m.decode_event(model.events[-1])["cause"] == m.KEY_INVALID


def test_translation_invalidation_keeps_key():
    model = make_model()
    model.submit(request(page=6))
    model.write_page(TABLE_PAGE, 6, m.PageEntry(1, 1, 0x11, 0x777))
    model.command(m.INV_XLATE, 7)
    model.submit(request(page=6))
    assert last_response(model)["address"] >> 12 == 0x777
    assert 7 in model.key_cache


def test_park_capacity():
    model = make_model()
    model.write_key(7, m.KeyEntry(0, 0xF, 0x5A, DOMAIN, START_PAGE, 16, TABLE_PAGE))
    for queue in range(256):
        model.submit(request(queue=queue))
    assert len(model.events) == 256 and not model.park_full()
    for queue in range(256):
        model.submit(request(queue=queue))
    assert model.park_full()
    model.write_key(7, m.KeyEntry(1, 0xF, 0x5A, DOMAIN, START_PAGE, 16, TABLE_PAGE))
    for queue in range(256):
        model.set_domain(queue, DOMAIN)
    for word in model.events[:256]:
        event = m.decode_event(word)
        model.resolve(event["queue"], event["slot"], event["tag"], m.RETRY)
    assert not model.park_full() and len(model.responses) == 512


def test_order_across_ports():
    model = make_model()
    model.write_page(TABLE_PAGE, 9, m.PageEntry(0, 0, 0, 0))
    model.submit(request(queue=7, page=9), port=0)
    model.submit(request(queue=7, page=1), port=1)
    model.submit(request(queue=6, page=1), port=1)
    assert [m.decode_response(word)["queue"] for _, word in model.responses] == [6]
    model.write_page(TABLE_PAGE, 9, m.PageEntry(1, 1, 0, 0x999))
    event = m.decode_event(model.events[-1])
    model.resolve(7, event["slot"], event["tag"], m.RETRY)
    assert [port for port, word in model.responses if word & 0x3FF == 7] == [0, 1]


def main():
    tests = [(name, function) for name, function in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        try:
            function()
            print(f"PASS {name}")
        except Exception as error:
            failed += 1
            print(f"FAIL {name}: {error!r}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
