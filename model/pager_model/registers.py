ID = 0x00
CTRL = 0x01
STATUS = 0x02
PATTERN_LEN = 0x03
SYN_HIGH = 0x04
BIN_STEP = 0x05
DETECT_THRESHOLD = 0x06
LOOP_GAIN = 0x07
IRQ_STATUS = 0x08
IRQ_MASK = 0x09
SYMBOL_ACK = 0x0A
PATTERN_ERR_SLOT = 0x0B
STATE_ERR_SLOT = 0x0C
CHECKER = 0x0D
SLOT_COUNT = 0x0E
LAST_RESULT = 0x0F
SLIP_COUNT = 0x10
UW_BASE = 0x20

# Values after rst_n. STATUS reads 0x0001 while the init sweep runs.
RESET_VALUES = {
    ID: 0x5047,
    CTRL: 0x0000,
    STATUS: 0x0000,
    PATTERN_LEN: 0x0000,
    SYN_HIGH: 0x0000,
    BIN_STEP: 0x0200,
    DETECT_THRESHOLD: 0x0400,
    LOOP_GAIN: 0x0593,
    IRQ_STATUS: 0x0000,
    IRQ_MASK: 0x0000,
    SYMBOL_ACK: 0x0000,
    PATTERN_ERR_SLOT: 0x0000,
    STATE_ERR_SLOT: 0x0000,
    CHECKER: 0x0000,
    SLOT_COUNT: 0x0000,
    LAST_RESULT: 0x0000,
    SLIP_COUNT: 0x0000,
    **{UW_BASE + w: 0x0000 for w in range(8)},
}


# IRQ_MASK bits 5:0 mask IRQ_STATUS, and bit 15 (active_low) inverts the irq pin.
IRQ_MASK_BITS = 0x803F
IRQ_ACTIVE_LOW = 0x8000


def irq_level(irq_status, irq_mask):
    """Level that the irq pin takes at the next strobe."""
    pending = (irq_status & irq_mask & 0x3F) != 0
    return int(pending != bool(irq_mask & IRQ_ACTIVE_LOW))


def loop_gain_fields(value):
    """KP_SHIFT, KI_SHIFT and SOFT_SHIFT from LOOP_GAIN."""
    return value & 0xF, (value >> 4) & 0xF, (value >> 8) & 0xF


def last_result(t_best, b_best, detected):
    return (b_best & 0xF) | ((t_best + 4) & 0xF) << 4 | int(detected) << 8
