"""Register map of the controller."""

REGISTERS = [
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

ADDRESS_OF = {name: address for address, name, _, _, _ in REGISTERS}
BY_ADDRESS = {address: (name, access, reset, clock) for address, name, access, reset, clock in REGISTERS}
COUNTERS = [name for _, name, access, _, _ in REGISTERS if access == "CNT"]

STATUS_DONE, STATUS_TIMEOUT, STATUS_BAD_ADDRESS = 0, 1, 2

# Writable bits of the RW registers
RW_MASKS = {
    "LATENCY_NDR": 0xFFFFFFFF,
    "LATENCY_DRS": 0xFFFFFFFF,
    "TRACE_CONTROL": 0x7,
    "TRACE_FILTER": 0xFFFFFFFF,
    "TRACE_TRIGGER_CODE": 0x80003F3F,
    "TRACE_TRIGGER_LINE": 0x7FFFFFFF,
    "TRACE_TRIGGER_MASK": 0x7FFFFFFF,
    "TRACE_POST_COUNT": 0x1FFF,
}
