# ----------------------------------------------------------------------------
# grw_model.py    Reference model of the grw block
# ----------------------------------------------------------------------------

import argparse
import sys

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

KIND_GENEVE     = 0
KIND_NOT_GENEVE = 1
KIND_ERROR      = 2
KIND_BYPASS     = 3
KIND_NAMES      = ["GENEVE", "NOT_GENEVE", "ERROR", "BYPASS"]

ACTION_KEEP      = 0
ACTION_DELETE    = 1
ACTION_OVERWRITE = 2

STATE_OFF          = 0
STATE_WAKE         = 1
STATE_RESET_UP     = 2
STATE_ISOLATED_ON  = 3
STATE_BYPASS_DRAIN = 4
STATE_ON           = 5
STATE_DRAIN        = 6
STATE_ISOLATE      = 7
STATE_RESET_DOWN   = 8
STATE_CLOCK_OFF    = 9
STATE_REQUEST      = 10
TABLE_OPEN_STATES  = (STATE_ISOLATED_ON, STATE_BYPASS_DRAIN, STATE_ON, STATE_DRAIN)

GENEVE_PORT   = 6081
MAX_OPTIONS   = 32
MAX_OPT_WORDS = 63
TEMPLATE_WORDS = 8
BEAT_BYTES    = 64

# Register offsets
REG_ID          = 0x000
REG_CTRL        = 0x004
REG_STATUS      = 0x008
REG_TBL_ADDR    = 0x010
REG_TBL_CMD     = 0x014
REG_TBL_RDATA   = 0x018
REG_TBL_WDATA   = 0x020
REG_CNT_PACKETS = 0x040
REG_CNT_GENEVE  = 0x044
REG_CNT_NOT_GENEVE = 0x048
REG_CNT_ERRORS  = 0x04C
REG_CNT_BYPASS  = 0x050

ID_VALUE   = 0x47525701
CTRL_RESET = 0x00000002
CTRL_ENABLE       = 0x1
CTRL_POWER        = 0x2
CTRL_TABLES_VALID = 0x4
TBL_ADDR_MASK     = 0x0F0107FF

# ----------------------------------------------------------------------------
# One's-complement arithmetic
# ----------------------------------------------------------------------------


def fold(total):
    while total >= 0x10000:
        total = (total & 0xFFFF) + (total >> 16)
    return total


def add16(a, b):
    return fold(a + b)


def complement(value):
    return 0xFFFF ^ (value & 0xFFFF)


def csum_update(checksum, terms):
    return complement(fold(complement(checksum) + sum(terms)))


def word_halves(word):
    return [(word >> 16) & 0xFFFF, word & 0xFFFF]


def sum_bytes(data):
    # Odd length is padded with a zero byte
    total = 0
    for i in range(0, len(data) - 1, 2):
        total += (data[i] << 8) | data[i + 1]
    if len(data) % 2:
        total += data[-1] << 8
    return fold(total)


# ----------------------------------------------------------------------------
# Field access
# ----------------------------------------------------------------------------


def be16(data, offset):
    return (data[offset] << 8) | data[offset + 1]


def be32(data, offset):
    return (data[offset] << 24) | (data[offset + 1] << 16) | (data[offset + 2] << 8) | data[offset + 3]


def put16(data, offset, value):
    data[offset] = (value >> 8) & 0xFF
    data[offset + 1] = value & 0xFF


def word_bytes(word):
    return bytes([(word >> 24) & 0xFF, (word >> 16) & 0xFF, (word >> 8) & 0xFF, word & 0xFF])


def user_metadata(user):
    return [user & 0xFFFFFFFF, (user >> 32) & 0xFFFFFFFF, (user >> 64) & 0xFFFFFFFF]


def user_template(user):
    return (user >> 96) & 0x3F


def user_append(user):
    return (user >> 102) & 1


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------


def rule_hash(option_class, option_type):
    return ((option_class >> 8) ^ option_class ^ option_type) & 0xFF


def make_rule(option_class, option_type, action, argument=0, valid=1):
    return ((option_class & 0xFFFF) << 16) | ((option_type & 0xFF) << 8) | ((valid & 1) << 7) \
        | ((action & 3) << 5) | (argument & 0x1F)


class Tables:
    """Rule words (256 buckets of two slots) and 64 template rows."""

    def __init__(self):
        self.clear()

    def clear(self):
        self.rules = [0] * 256
        self.template_words = [[0] * TEMPLATE_WORDS for _ in range(64)]
        self.template_length = [0] * 64

    def copy(self):
        other = Tables()
        other.rules = list(self.rules)
        other.template_words = [list(row) for row in self.template_words]
        other.template_length = list(self.template_length)
        return other

    def write_rule_word(self, bucket, slot0, slot1):
        self.rules[bucket & 0xFF] = ((slot1 & 0xFFFFFFFF) << 32) | (slot0 & 0xFFFFFFFF)

    def add_rule(self, option_class, option_type, action, argument=0, valid=1, slot=None):
        bucket = rule_hash(option_class, option_type)
        rule = make_rule(option_class, option_type, action, argument, valid)
        word = self.rules[bucket]
        slot0 = word & 0xFFFFFFFF
        slot1 = word >> 32
        if slot is None:
            slot = 0 if slot0 == 0 else 1
            if slot == 1 and slot1 != 0:
                raise ValueError("bucket %02x is full" % bucket)
        if slot == 0:
            slot0 = rule
        else:
            slot1 = rule
        self.write_rule_word(bucket, slot0, slot1)
        return bucket

    def write_template(self, row, words, length):
        padded = list(words) + [0] * (TEMPLATE_WORDS - len(words))
        self.template_words[row & 0x3F] = [w & 0xFFFFFFFF for w in padded[:TEMPLATE_WORDS]]
        self.template_length[row & 0x3F] = min(length & 0xF, TEMPLATE_WORDS)

    def lookup(self, option_class, option_type):
        word = self.rules[rule_hash(option_class, option_type)]
        for slot in (word & 0xFFFFFFFF, word >> 32):
            valid = (slot >> 7) & 1
            if valid and (slot >> 16) == option_class and ((slot >> 8) & 0xFF) == option_type:
                action = (slot >> 5) & 3
                if action == 3:
                    action = ACTION_KEEP
                return action, slot & 0x1F
        return ACTION_KEEP, 0


# ----------------------------------------------------------------------------
# Classification and rewrite
# ----------------------------------------------------------------------------


class Parse:
    """Offsets and option list of a frame that reached the option walk."""
    pass


def parse(frame):
    """Returns (kind, Parse or None); kind is final for NOT_GENEVE and for ERROR."""
    length = len(frame)
    if length < 14:
        return KIND_NOT_GENEVE, None

    vlans = 0
    type_offset = 12
    ether_type = be16(frame, type_offset)
    while ether_type in (0x8100, 0x88A8) and vlans < 2:
        vlans += 1
        type_offset += 4
        if length < type_offset + 2:
            return KIND_NOT_GENEVE, None
        ether_type = be16(frame, type_offset)
    l2 = 14 + 4 * vlans

    # IP header
    if ether_type == 0x0800:
        udp = l2 + 20
        if length < udp + 4:
            return KIND_NOT_GENEVE, None
        if frame[l2] != 0x45:
            return KIND_NOT_GENEVE, None
        fragment = be16(frame, l2 + 6)
        if fragment & 0x2000 or fragment & 0x1FFF:
            return KIND_NOT_GENEVE, None
        if frame[l2 + 9] != 17:
            return KIND_NOT_GENEVE, None
        ipv6 = False
    elif ether_type == 0x86DD:
        udp = l2 + 40
        if length < udp + 4:
            return KIND_NOT_GENEVE, None
        if frame[l2] >> 4 != 6:
            return KIND_NOT_GENEVE, None
        if frame[l2 + 6] != 17:
            return KIND_NOT_GENEVE, None
        ipv6 = True
    else:
        return KIND_NOT_GENEVE, None

    # UDP and Geneve base header
    if be16(frame, udp + 2) != GENEVE_PORT:
        return KIND_NOT_GENEVE, None
    geneve = udp + 8
    if length <= geneve:
        return KIND_ERROR, None
    if frame[geneve] >> 6 != 0:
        return KIND_NOT_GENEVE, None
    option_words = frame[geneve] & 0x3F
    option_start = geneve + 8
    option_end = option_start + 4 * option_words
    if length < option_end:
        return KIND_ERROR, None

    # Option walk
    options = []
    word = 0
    while word < option_words:
        header = be32(frame, option_start + 4 * word)
        data_words = header & 0x1F
        options.append((word, header >> 16, (header >> 8) & 0xFF, data_words))
        if len(options) > MAX_OPTIONS:
            return KIND_ERROR, None
        word += 1 + data_words
        if word > option_words:
            return KIND_ERROR, None

    info = Parse()
    info.vlans = vlans
    info.ipv6 = ipv6
    info.l2 = l2
    info.udp = udp
    info.geneve = geneve
    info.option_start = option_start
    info.option_end = option_end
    info.option_words = option_words
    info.options = options
    return KIND_GENEVE, info


def last_header_byte(frame):
    """Byte E-1 of a GENEVE frame (G+7 when it has no options), else None."""
    kind, info = parse(frame)
    if kind != KIND_GENEVE:
        return None
    return info.option_end - 1


def rewrite(frame, user, tables):
    """Returns (kind, output frame) for a frame that goes through the core."""
    kind, info = parse(frame)
    if kind != KIND_GENEVE:
        return kind, bytes(frame)

    metadata = user_metadata(user)
    new_options = bytearray()
    udp_terms = []

    # Option edits
    for start, option_class, option_type, data_words in info.options:
        offset = info.option_start + 4 * start
        words = [be32(frame, offset + 4 * k) for k in range(1 + data_words)]
        action, argument = tables.lookup(option_class, option_type)
        if action == ACTION_DELETE:
            for word in words:
                udp_terms += [complement(half) for half in word_halves(word)]
            continue
        if action == ACTION_OVERWRITE:
            first = argument & 3
            for j in range(data_words):
                if first + j <= 2:
                    old = words[1 + j]
                    new = metadata[first + j]
                    udp_terms += [complement(half) for half in word_halves(old)]
                    udp_terms += word_halves(new)
                    words[1 + j] = new
        for word in words:
            new_options += word_bytes(word)

    # Template append
    if user_append(user):
        row = user_template(user)
        for k in range(tables.template_length[row]):
            word = tables.template_words[row][k]
            new_options += word_bytes(word)
            udp_terms += word_halves(word)

    new_words = len(new_options) // 4
    if new_words > MAX_OPT_WORDS:
        return KIND_ERROR, bytes(frame)
    delta_bytes = 4 * (new_words - info.option_words)

    output = bytearray(frame[:info.option_start]) + new_options + bytearray(frame[info.option_end:])

    # Geneve option length
    old_gw0 = be16(frame, info.geneve)
    output[info.geneve] = (frame[info.geneve] & 0xC0) | new_words
    new_gw0 = be16(output, info.geneve)

    # IP lengths
    if info.ipv6:
        payload = be16(frame, info.l2 + 4)
        put16(output, info.l2 + 4, (payload + delta_bytes) & 0xFFFF)
    else:
        total = be16(frame, info.l2 + 2)
        new_total = (total + delta_bytes) & 0xFFFF
        put16(output, info.l2 + 2, new_total)
        header_checksum = be16(frame, info.l2 + 10)
        put16(output, info.l2 + 10, csum_update(header_checksum, [complement(total), new_total]))

    # UDP length and checksum
    udp_length = be16(frame, info.udp + 4)
    new_udp_length = (udp_length + delta_bytes) & 0xFFFF
    put16(output, info.udp + 4, new_udp_length)
    udp_checksum = be16(frame, info.udp + 6)
    if udp_checksum != 0:
        udp_terms += [complement(old_gw0), new_gw0]
        udp_terms += [complement(udp_length), new_udp_length] * 2
        new_checksum = csum_update(udp_checksum, udp_terms)
        if new_checksum == 0:
            new_checksum = 0xFFFF
        put16(output, info.udp + 6, new_checksum)

    return KIND_GENEVE, bytes(output)


# ----------------------------------------------------------------------------
# Full checksum recomputation (self-test and generator)
# ----------------------------------------------------------------------------


def ip_layout(frame):
    """(ipv6, l2, udp) from the Ethernet and IP headers, or None."""
    vlans = 0
    ether_type = be16(frame, 12)
    while ether_type in (0x8100, 0x88A8) and vlans < 2:
        vlans += 1
        ether_type = be16(frame, 12 + 4 * vlans)
    l2 = 14 + 4 * vlans
    if ether_type == 0x0800:
        return False, l2, l2 + 20
    if ether_type == 0x86DD:
        return True, l2, l2 + 40
    return None


def ipv4_header_checksum(frame, l2):
    header = bytearray(frame[l2:l2 + 20])
    header[10] = 0
    header[11] = 0
    return complement(sum_bytes(header))


def udp_checksum(frame, ipv6, l2, udp):
    udp_length = be16(frame, udp + 4)
    segment = bytearray(frame[udp:udp + udp_length])
    segment[6] = 0
    segment[7] = 0
    if ipv6:
        pseudo = bytes(frame[l2 + 8:l2 + 40]) + bytes([0, 0]) + udp_length.to_bytes(2, "big") \
            + bytes([0, 0, 0, 17])
    else:
        pseudo = bytes(frame[l2 + 12:l2 + 20]) + bytes([0, 17]) + udp_length.to_bytes(2, "big")
    checksum = complement(fold(sum_bytes(pseudo) + sum_bytes(segment)))
    if checksum == 0:
        checksum = 0xFFFF
    return checksum


def checksums_verify(frame):
    """True when the IPv4 header sum and a nonzero UDP checksum verify in full."""
    layout = ip_layout(frame)
    if layout is None:
        return False
    ipv6, l2, udp = layout
    if not ipv6 and sum_bytes(frame[l2:l2 + 20]) != 0xFFFF:
        return False
    udp_length = be16(frame, udp + 4)
    if udp + udp_length > len(frame):
        return False
    stored = be16(frame, udp + 6)
    if stored == 0:
        return not ipv6
    if ipv6:
        pseudo = bytes(frame[l2 + 8:l2 + 40]) + bytes([0, 0]) + udp_length.to_bytes(2, "big") \
            + bytes([0, 0, 0, 17])
    else:
        pseudo = bytes(frame[l2 + 12:l2 + 20]) + bytes([0, 17]) + udp_length.to_bytes(2, "big")
    return fold(sum_bytes(pseudo) + sum_bytes(frame[udp:udp + udp_length])) == 0xFFFF


# ----------------------------------------------------------------------------
# Stream beats
# ----------------------------------------------------------------------------


class Beat:
    def __init__(self, data, keep, user, last):
        self.data = data
        self.keep = keep
        self.user = user
        self.last = last

    def fields(self):
        return self.data, self.keep, self.user, self.last

    def __eq__(self, other):
        return self.fields() == other.fields()


def last_beat_count(keep):
    # Bit 0 counts as one, so a last beat carries at least one byte
    keep |= 1
    count = 0
    while count < BEAT_BYTES and (keep >> count) & 1:
        count += 1
    return count


def normalise(beats):
    """Frame bytes and sideband that the block takes from input beats."""
    frame = bytearray()
    for beat in beats:
        raw = beat.data.to_bytes(BEAT_BYTES, "little")
        if beat.last:
            frame += raw[:last_beat_count(beat.keep)]
        else:
            frame += raw
    return bytes(frame), beats[0].user


def frame_beats(frame, user):
    """Output beats of a frame: bytes past the end are 0, tuser on the first beat only."""
    beats = []
    count = (len(frame) + BEAT_BYTES - 1) // BEAT_BYTES
    for b in range(count):
        chunk = frame[BEAT_BYTES * b:BEAT_BYTES * (b + 1)]
        data = int.from_bytes(chunk, "little")
        keep = (1 << len(chunk)) - 1
        beats.append(Beat(data, keep, user if b == 0 else 0, 1 if b == count - 1 else 0))
    return beats


# ----------------------------------------------------------------------------
# Block
# ----------------------------------------------------------------------------


class Counters:
    def __init__(self):
        self.reset()

    def reset(self):
        self.packets = 0
        self.geneve = 0
        self.not_geneve = 0
        self.errors = 0
        self.bypass = 0

    def count(self, kind):
        if kind == KIND_BYPASS:
            self.bypass = (self.bypass + 1) & 0xFFFFFFFF
            return
        self.packets = (self.packets + 1) & 0xFFFFFFFF
        if kind == KIND_GENEVE:
            self.geneve = (self.geneve + 1) & 0xFFFFFFFF
        elif kind == KIND_NOT_GENEVE:
            self.not_geneve = (self.not_geneve + 1) & 0xFFFFFFFF
        else:
            self.errors = (self.errors + 1) & 0xFFFFFFFF


class Block:
    """Frames, registers, tables, counters and the software-visible power state.

    The sequencer's timing is not modelled: a frame goes through the core in
    state ON and through the bypass path in every other state. The testbench
    decides which path each frame took from the order of events it sees.
    """

    def __init__(self):
        self.tables = Tables()
        self.counters = Counters()
        self.reset_apb()
        self.state = STATE_ISOLATED_ON
        self.clear_done = True

    # Power and resets
    def reset_apb(self):
        self.ctrl = CTRL_RESET
        self.tbl_addr = 0
        self.tbl_rdata = 0
        self.tbl_wdata = [0] * 8

    def reset_core(self):
        self.counters.reset()
        self.power_up()

    def power_down(self):
        self.state = STATE_OFF
        self.clear_done = False

    # The table clear runs in ISOLATED_ON until finish_clear(). No access can see a partly
    # cleared table, so the tables are cleared at once and only CLEAR_DONE waits.
    def power_up(self):
        self.ctrl &= ~(CTRL_ENABLE | CTRL_TABLES_VALID)
        self.tables.clear()
        self.state = STATE_ISOLATED_ON
        self.clear_done = False

    def finish_clear(self):
        self.clear_done = True

    def power_request(self, power):
        """POWER written: a power-up from OFF, or a power-down before ON"""
        if power and self.state == STATE_OFF:
            self.ctrl &= ~(CTRL_ENABLE | CTRL_TABLES_VALID)
            self.state = STATE_WAKE
        elif not power and self.state == STATE_WAKE:
            self.state = STATE_OFF
        elif not power and self.state == STATE_ISOLATED_ON:
            self.power_down()

    def enable(self):
        if self.state == STATE_ISOLATED_ON and self.ctrl & CTRL_ENABLE and self.ctrl & CTRL_TABLES_VALID \
                and self.clear_done:
            self.state = STATE_ON

    # Frames
    def frame(self, frame, user):
        """Output frame and kind; bypass unless the state is ON."""
        if self.state == STATE_ON:
            kind, output = rewrite(frame, user, self.tables)
        else:
            kind, output = KIND_BYPASS, bytes(frame)
        self.counters.count(kind)
        return kind, output

    # Registers
    def status(self):
        core = 1 if self.state == STATE_ON else 0
        return self.state | (int(self.clear_done) << 4) | (int(self.state != STATE_OFF) << 5) | (core << 6)

    def read(self, address):
        """(data, pslverr)"""
        offset = address & 0xFFC
        if offset == REG_ID:
            return ID_VALUE, 0
        if offset == REG_CTRL:
            return self.ctrl, 0
        if offset == REG_STATUS:
            return self.status(), 0
        if offset == REG_TBL_ADDR:
            return self.tbl_addr, 0
        if offset == REG_TBL_RDATA:
            return self.tbl_rdata, 0
        if REG_TBL_WDATA <= offset < REG_TBL_WDATA + 32:
            return self.tbl_wdata[(offset - REG_TBL_WDATA) // 4], 0
        counter_values = {
            REG_CNT_PACKETS: self.counters.packets,
            REG_CNT_GENEVE: self.counters.geneve,
            REG_CNT_NOT_GENEVE: self.counters.not_geneve,
            REG_CNT_ERRORS: self.counters.errors,
            REG_CNT_BYPASS: self.counters.bypass,
        }
        if offset in counter_values:
            return counter_values[offset], 0
        return 0, 1

    def write(self, address, value):
        """pslverr of a write"""
        offset = address & 0xFFC
        value &= 0xFFFFFFFF
        if offset in (REG_ID, REG_STATUS, REG_TBL_RDATA) or REG_CNT_PACKETS <= offset <= REG_CNT_BYPASS:
            return 0
        if offset == REG_CTRL:
            tables_valid = value & CTRL_TABLES_VALID
            if tables_valid and not self.clear_done:
                tables_valid = 0
            self.ctrl = (value & (CTRL_ENABLE | CTRL_POWER)) | tables_valid
            self.power_request(value & CTRL_POWER)
            self.enable()
            return 0
        if offset == REG_TBL_ADDR:
            self.tbl_addr = value & TBL_ADDR_MASK
            return 0
        if REG_TBL_WDATA <= offset < REG_TBL_WDATA + 32:
            self.tbl_wdata[(offset - REG_TBL_WDATA) // 4] = value
            return 0
        if offset == REG_TBL_CMD:
            if self.state not in TABLE_OPEN_STATES:
                return 1
            self.table_command(value & 1)
            return 0
        return 1

    def table_command(self, write):
        # A command during the table clear waits for it
        self.finish_clear()

        row = self.tbl_addr & 0xFF
        word = (self.tbl_addr >> 8) & 7
        template = (self.tbl_addr >> 16) & 1
        length = (self.tbl_addr >> 24) & 0xF
        if template:
            if write:
                self.tables.write_template(row & 0x3F, self.tbl_wdata, length)
            else:
                self.tbl_rdata = self.tables.template_words[row & 0x3F][word]
        else:
            if write:
                self.tables.write_rule_word(row, self.tbl_wdata[0], self.tbl_wdata[1])
            else:
                rule_word = self.tables.rules[row]
                self.tbl_rdata = (rule_word >> (32 * (word & 1))) & 0xFFFFFFFF


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------


def build_test_frame(ipv6, vlans, options, payload, udp_checksum_on=True):
    """A consistent Geneve frame for the self-test."""
    frame = bytearray(bytes.fromhex("020000000001") + bytes.fromhex("020000000002"))
    for v in range(vlans):
        frame += bytes([0x81, 0x00, 0x00, 0x10 + v])
    option_bytes = bytearray()
    for option_class, option_type, data in options:
        option_bytes += word_bytes((option_class << 16) | (option_type << 8) | len(data))
        for word in data:
            option_bytes += word_bytes(word)
    geneve = bytes([len(option_bytes) // 4, 0, 0x65, 0x58, 0x00, 0x12, 0x34, 0x00])
    udp_payload = geneve + option_bytes + bytes(payload)
    udp_length = 8 + len(udp_payload)
    udp_header = bytearray([0x30, 0x39, GENEVE_PORT >> 8, GENEVE_PORT & 0xFF]) \
        + udp_length.to_bytes(2, "big") + bytes(2)
    if ipv6:
        frame += bytes([0x86, 0xDD])
        l2 = len(frame)
        frame += bytes([0x60, 0, 0, 0]) + udp_length.to_bytes(2, "big") + bytes([17, 64])
        frame += bytes(range(1, 17)) + bytes(range(0x21, 0x31))
    else:
        frame += bytes([0x08, 0x00])
        l2 = len(frame)
        frame += bytes([0x45, 0]) + (20 + udp_length).to_bytes(2, "big") \
            + bytes([0x12, 0x34, 0x40, 0x00, 64, 17, 0, 0, 10, 0, 0, 1, 10, 0, 0, 2])
        put16(frame, l2 + 10, ipv4_header_checksum(frame, l2))
    udp = len(frame)
    frame += udp_header + udp_payload
    if udp_checksum_on:
        put16(frame, udp + 6, udp_checksum(frame, ipv6, l2, udp))
    return bytes(frame)


def self_test():
    failures = 0

    def check(name, condition):
        nonlocal failures
        if not condition:
            failures += 1
            print("FAIL", name)

    # Arithmetic
    check("fold", fold(0x1FFFE) == 0xFFFF and fold(0) == 0 and fold(0x2FFFD) == 0xFFFF)
    check("add16", add16(0xFFFF, 1) == 1 and add16(0x8000, 0x8000) == 1)
    check("update", csum_update(0xB861, [complement(0x0073), 0x007B]) == 0xB859)

    # IPv4 header checksum of a known header
    header = bytes.fromhex("450000730000400040110000c0a80001c0a800c7")
    check("ipv4 known sum", ipv4_header_checksum(header, 0) == 0xB861)

    # Hash and lookup
    check("hash", rule_hash(0x0102, 0x80) == 0x83)
    tables = Tables()
    tables.write_rule_word(0x83, make_rule(0x0102, 0x80, ACTION_DELETE, valid=0),
                           make_rule(0x0102, 0x80, ACTION_OVERWRITE, 1))
    check("slot 1", tables.lookup(0x0102, 0x80) == (ACTION_OVERWRITE, 1))
    tables.write_rule_word(0x83, make_rule(0x0102, 0x80, 3), make_rule(0x0102, 0x80, ACTION_DELETE))
    check("action 3", tables.lookup(0x0102, 0x80) == (ACTION_KEEP, 0))

    # Hand-computed edit: IPv4, three options, delete the second, overwrite the third
    options = [(0x0102, 0x80, [0x11111111]), (0x0200, 0x01, [0x22222222, 0x33333333]),
               (0x0300, 0x02, [0x44444444, 0x55555555])]
    frame = build_test_frame(False, 0, options, bytes(range(20)))
    check("build verifies", checksums_verify(frame))
    check("offsets", len(frame) == 50 + 4 * 8 + 20 and frame[42] == 8)
    tables = Tables()
    tables.add_rule(0x0200, 0x01, ACTION_DELETE)
    tables.add_rule(0x0300, 0x02, ACTION_OVERWRITE, 2)
    user = 0xAAAAAAAA_BBBBBBBB_CCCCCCCC
    kind, output = rewrite(frame, user, tables)
    expected_options = bytes.fromhex("01028001" "11111111" "03000202" "aaaaaaaa" "55555555")
    check("edit kind", kind == KIND_GENEVE)
    check("edit options", output[50:70] == expected_options)
    check("edit length", len(output) == len(frame) - 12 and output[42] == 5)
    check("edit payload", output[70:] == frame[82:])
    check("edit lengths", be16(output, 16) == be16(frame, 16) - 12 and be16(output, 38) == be16(frame, 38) - 12)
    check("edit verifies", checksums_verify(output))

    # Every shape, random edits: the incremental update verifies in full
    import random
    generator = random.Random(1)
    for trial in range(3000):
        ipv6 = generator.random() < 0.5
        vlans = generator.randrange(3)
        options = []
        words = 0
        while words < 40 and generator.random() < 0.85:
            data = [generator.getrandbits(32) for _ in range(generator.randrange(4))]
            options.append((generator.choice([0x0102, 0x0200, 0x0300, 0xFFFF, 0x0000]),
                            generator.randrange(256), data))
            words += 1 + len(data)
        frame = build_test_frame(ipv6, vlans, options, bytes(generator.randrange(256)
                                                             for _ in range(generator.randrange(80))),
                                 udp_checksum_on=ipv6 or generator.random() < 0.8)
        tables = Tables()
        for option_class, option_type, data in options:
            if generator.random() < 0.6:
                try:
                    tables.add_rule(option_class, option_type, generator.randrange(4), generator.randrange(32))
                except ValueError:
                    pass
        row = generator.randrange(64)
        tables.write_template(row, [generator.getrandbits(32) for _ in range(8)], generator.randrange(16))
        user = generator.getrandbits(102) | (row << 96) | (generator.randrange(2) << 102)
        check("random verifies before", checksums_verify(frame))
        kind, output = rewrite(frame, user, tables)
        if kind == KIND_GENEVE:
            if not checksums_verify(output):
                check("random verifies after (trial %d)" % trial, False)
                break
        else:
            check("random error kind", kind == KIND_ERROR and output == frame)

    # Classification corners
    frame = build_test_frame(False, 0, [(0x0102, 0x80, [1, 2])], b"")
    check("exact end", parse(frame)[0] == KIND_GENEVE)
    check("cut option", parse(frame[:-1])[0] == KIND_ERROR)
    check("cut at G", parse(frame[:42])[0] == KIND_ERROR)
    check("cut in port", parse(frame[:37])[0] == KIND_NOT_GENEVE)
    check("port complete", parse(frame[:38])[0] == KIND_ERROR)
    fragment = bytearray(frame)
    fragment[20] = 0x20
    check("fragment", parse(bytes(fragment))[0] == KIND_NOT_GENEVE)
    version = bytearray(frame)
    version[42] |= 0x40
    check("version", parse(bytes(version))[0] == KIND_NOT_GENEVE)
    many = build_test_frame(False, 0, [(1, 1, [])] * 33, b"")
    check("33 options", parse(many)[0] == KIND_ERROR)
    check("32 options", parse(build_test_frame(False, 0, [(1, 1, [])] * 32, b""))[0] == KIND_GENEVE)
    overrun = bytearray(build_test_frame(False, 0, [(1, 1, [5, 6])], bytes(8)))
    overrun[53] = 3
    check("overrun", parse(bytes(overrun))[0] == KIND_ERROR)
    three = build_test_frame(False, 2, [], b"")
    tagged = bytearray(three)
    tagged[20:22] = b"\x81\x00"
    check("third tag", parse(bytes(tagged))[0] == KIND_NOT_GENEVE)
    check("two tags", parse(three)[0] == KIND_GENEVE)

    # Growth over 63 words
    tables = Tables()
    tables.write_template(5, list(range(8)), 8)
    big = build_test_frame(False, 0, [(1, 1, [0] * 31), (1, 2, [0] * 24)], b"")
    check("57 words", parse(big)[0] == KIND_GENEVE)
    check("over 63", rewrite(big, (1 << 102) | (5 << 96), tables)[0] == KIND_ERROR)
    check("no append", rewrite(big, 5 << 96, tables)[0] == KIND_GENEVE)

    # tkeep normalisation
    beats = [Beat(int.from_bytes(bytes(range(64)), "little"), 0x00FF00FF00FF00FF, 7, 0),
             Beat(0xFFFFFFFF, 0b1010111, 9, 1)]
    data, user = normalise(beats)
    check("normalise", len(data) == 67 and user == 7 and data[64:] == b"\xff\xff\xff")
    check("keep minimum", last_beat_count(0) == 1)

    # Registers
    block = Block()
    check("id", block.read(REG_ID) == (ID_VALUE, 0))
    check("ctrl reset", block.read(REG_CTRL) == (CTRL_RESET, 0))
    check("unmapped", block.read(0x00C) == (0, 1) and block.write(0x054, 1) == 1)
    check("low bits", block.read(REG_ID + 3) == (ID_VALUE, 0))
    block.write(REG_TBL_WDATA, 0x12345678)
    block.write(REG_TBL_WDATA + 4, 0x9ABCDEF0)
    block.write(REG_TBL_ADDR, 0x17)
    block.write(REG_TBL_CMD, 1)
    block.write(REG_TBL_ADDR, 0x117)
    block.write(REG_TBL_CMD, 0)
    check("rule read", block.read(REG_TBL_RDATA) == (0x9ABCDEF0, 0))
    block.power_down()
    check("refused", block.write(REG_TBL_CMD, 0) == 1)

    # Power-up abandoned in WAKE, power-down from ISOLATED_ON
    block.write(REG_CTRL, CTRL_POWER | CTRL_ENABLE)
    check("wake", block.state == STATE_WAKE and block.read(REG_CTRL) == (CTRL_POWER, 0))
    check("refused in wake", block.write(REG_TBL_CMD, 0) == 1)
    block.write(REG_CTRL, 0)
    check("wake abandoned", block.state == STATE_OFF)
    block.power_up()
    block.write(REG_CTRL, CTRL_POWER)
    check("isolated on", block.state == STATE_ISOLATED_ON)

    # A rule write during the table clear waits for it and is then carried out
    check("clear running", block.status() & 0x1F == STATE_ISOLATED_ON)
    block.write(REG_CTRL, CTRL_POWER | CTRL_TABLES_VALID)
    check("valid refused in clear", block.read(REG_CTRL) == (CTRL_POWER, 0))
    block.write(REG_TBL_WDATA, 0x13579BDF)
    block.write(REG_TBL_WDATA + 4, 0x2468ACE0)
    block.write(REG_TBL_ADDR, 0x42)
    check("write after clear", block.write(REG_TBL_CMD, 1) == 0)
    check("clear done", block.status() & 0x1F == 0x10 | STATE_ISOLATED_ON)
    block.write(REG_TBL_ADDR, 0x142)
    block.write(REG_TBL_CMD, 0)
    check("kept after clear", block.read(REG_TBL_RDATA) == (0x2468ACE0, 0))
    block.write(REG_CTRL, 0)
    check("down from isolated on", block.state == STATE_OFF and not block.clear_done)

    print("self-test", "passed" if failures == 0 else "FAILED (%d)" % failures)
    return failures == 0


def main():
    parser = argparse.ArgumentParser(
        description="Reference model of the grw block. Imported by model/gen_cases.py, which "
                    "writes tests/cases/; run directly to check the model against hand-computed "
                    "cases and by full checksum recomputation.")
    parser.add_argument("--selftest", action="store_true", help="run the model's self-test")
    arguments = parser.parse_args()
    if arguments.selftest:
        sys.exit(0 if self_test() else 1)
    parser.print_help()


if __name__ == "__main__":
    main()
