SYNC_DATA = 0b10
SYNC_CONTROL = 0b01

TYPE_IDLE = 0x1E
TYPE_START = 0x78
TYPE_TERMINATE = 0x87
TERMINATE_TYPES = frozenset((0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1, 0xFF))

IDLE, START, TERMINATE, DATA, OTHER, INVALID = range(6)

IDLE_BLOCK = (TYPE_IDLE << 2) | SYNC_CONTROL
ERROR_BLOCK = sum(0x1E << (10 + 7 * k) for k in range(8)) | IDLE_BLOCK
ZERO_BLOCK = 0


def classify(block):
    sync = block & 0b11
    if sync == SYNC_DATA:
        return DATA
    if sync != SYNC_CONTROL:
        return INVALID
    block_type = (block >> 2) & 0xFF
    if block_type == TYPE_IDLE and block >> 10 == 0:
        return IDLE
    if block_type == TYPE_START:
        return START
    if block_type in TERMINATE_TYPES:
        return TERMINATE
    return OTHER


def data_block(payload):
    return ((payload & (1 << 64) - 1) << 2) | SYNC_DATA


def control_block(block_type, payload=0):
    return ((payload & (1 << 56) - 1) << 10) | (block_type << 2) | SYNC_CONTROL

