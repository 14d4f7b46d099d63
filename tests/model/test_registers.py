import pytest

from cxmodel.device import Device
from cxmodel.registers import REGISTERS

TABLE = [
    (0x0000, "ID", "RO", 0x43584C33, "eth"),
    (0x0004, "VERSION", "RO", 0x00010000, "eth"),
    (0x0008, "CONTROL", "W1P", 0, "eth"),
    (0x000C, "CLOCK_STATUS", "RO/W1C", 0, "eth"),
    (0x0010, "CLOCK_LOSS_COUNT", "CNT", 0, "eth"),
    (0x0014, "REGISTER_TIMEOUTS", "CNT", 0, "eth"),
    (0x1000, "CORE_STATUS", "RO", 0, "core"),
    (0x1004, "LATENCY_NDR", "RW", 4, "core"),
    (0x1008, "LATENCY_DRS", "RW", 8, "core"),
    (0x100C, "LATENCY_FLOOR", "RO", 0x00080004, "core"),
    (0x1010, "ORDER_STATUS", "W1C", 0, "core"),
    (0x1020, "CRC_ERRORS", "CNT", 0, "core"),
    (0x1024, "REPLAYS_SENT", "CNT", 0, "core"),
    (0x1028, "REPLAYS_REQUESTED", "CNT", 0, "core"),
    (0x102C, "MALFORMED_SLOTS", "CNT", 0, "core"),
    (0x1030, "LATE_RESPONSES", "CNT", 0, "core"),
    (0x1034, "TAG_REUSE", "CNT", 0, "core"),
    (0x1038, "UNPARKED_SNOOPED", "CNT", 0, "core"),
    (0x103C, "EARLY_SNOOP", "CNT", 0, "core"),
    (0x1040, "SDRAM_CORRECTED", "CNT", 0, "core"),
    (0x1044, "SDRAM_UNCORRECTABLE", "CNT", 0, "core"),
    (0x1048, "DIRECTORY_CORRECTED", "CNT", 0, "core"),
    (0x104C, "DIRECTORY_UNCORRECTABLE", "CNT", 0, "core"),
    (0x1050, "OUT_OF_RANGE", "CNT", 0, "core"),
    (0x1054, "DROPPED_ON_RESET", "CNT", 0, "core"),
    (0x1058, "POISONED_ON_RESET", "CNT", 0, "core"),
    (0x105C, "UNEXPECTED_BIRSP", "CNT", 0, "core"),
    (0x1060, "TRACE_LOST", "CNT", 0, "core"),
    (0x1100, "TRACE_CONTROL", "RW", 0, "core"),
    (0x1104, "TRACE_STATUS", "RO", 0, "core"),
    (0x1108, "TRACE_FILTER", "RW", 0xFFFFFFFF, "core"),
    (0x110C, "TRACE_TRIGGER_CODE", "RW", 0, "core"),
    (0x1110, "TRACE_TRIGGER_LINE", "RW", 0, "core"),
    (0x1114, "TRACE_TRIGGER_MASK", "RW", 0, "core"),
    (0x1118, "TRACE_POST_COUNT", "RW", 4096, "core"),
    (0x111C, "TRACE_WRITE_POINTER", "RO", 0, "core"),
]
STATUS = {"CLOCK_STATUS", "CORE_STATUS"}


def test_register_table():
    assert [tuple(row) for row in REGISTERS] == TABLE


def test_addresses_are_word_aligned_and_split_by_clock():
    for address, _, _, _, clock in REGISTERS:
        assert address % 4 == 0
        assert clock == ("eth" if address < 0x1000 else "core")


@pytest.mark.parametrize("address, name, access, reset, clock", [row for row in TABLE if row[1] not in STATUS])
def test_reset_values_on_the_device(address, name, access, reset, clock):
    value = Device().read_register(address)
    if access == "W1P":
        reset = 0
    assert value == reset, name


@pytest.mark.parametrize("address", [0x0018, 0x0FFC, 0x1014, 0x1064, 0x10FC, 0x1120, 0x2000, 0xFFFC])
def test_other_addresses_read_zero(address):
    device = Device()
    device.write_register(address, 0xFFFFFFFF)
    assert device.read_register(address) == 0


@pytest.mark.parametrize("address, floor", [(0x1004, 4), (0x1008, 8)])
def test_latency_clamping_and_read_back(address, floor):
    device = Device()
    for written, held in ((0, floor), (floor - 1, floor), (floor, floor), (floor + 1, floor + 1), (100, 100),
                          (936, 936), (937, 937), (938, 937), (1023, 937)):
        device.write_register(address, written)
        assert device.read_register(address) == held, written


def test_floor_register_is_read_only():
    device = Device()
    device.write_register(0x100C, 0)
    assert device.read_register(0x100C) == 0x00080004
    assert device.read_register(0x100C) & 0x3FF == 4 and device.read_register(0x100C) >> 16 & 0x3FF == 8


@pytest.mark.parametrize("address, mask, value", [(0x1100, 0x7, 0x5), (0x110C, 0x80003F3F, 0x80002A15),
                                                  (0x1110, 0x7FFFFFFF, 0x12345678), (0x1114, 0x7FFFFFFF, 0x7FFF0000),
                                                  (0x1108, 0xFFFFFFFF, 0x00010002)])
def test_read_write_registers(address, mask, value):
    device = Device()
    device.write_register(address, value)
    assert device.read_register(address) == value & mask
    device.write_register(address, 0xFFFFFFFF)
    assert device.read_register(address) == mask


def test_read_only_counters_are_not_written():
    device = Device()
    for address in (0x0000, 0x0004, 0x1104, 0x111C):
        before = device.read_register(address)
        device.write_register(address, 0x5A5A5A5A)
        assert device.read_register(address) == before


def test_control_reads_zero():
    device = Device()
    device.write_register(0x0008, 0)
    assert device.read_register(0x0008) == 0
