from trc_filter import KIND_CODED, KIND_RAW, KIND_BYPASS, Filter, initial_track, refit, Track

SCALE_BITS = 12
STATE_LOW = 1 << 16
CODERS = 4
FRAME_BYTES = 1024
RECORD_MAX_BYTES = 12
SYNC = 0x5A7C


# TABLES
def table_word(freq, cum):
    return (freq & 0x1FFF) | ((cum & 0xFFF) << 16)


def table_fields(word):
    return word & 0x1FFF, (word >> 16) & 0xFFF


def make_table(weights):
    """Frequency table of 256 entries summing to 4096 from symbol weights (entry 0 unused)."""
    weights = [0] + [max(0.0, float(w)) for w in weights[1:256]]
    total = sum(weights)
    freqs = [0] * 256
    if total > 0:
        for s in range(1, 256):
            freqs[s] = int(weights[s] * 4096 / total)
    remainder = 4096 - sum(freqs)
    order = sorted(range(1, 256), key=lambda s: -weights[s])
    index = 0
    while remainder > 0:
        freqs[order[index % 255]] += 1
        remainder -= 1
        index += 1
    words = []
    cum = 0
    for s in range(256):
        words.append(table_word(freqs[s], cum if freqs[s] else 0))
        cum += freqs[s]
    return words


# RECORDS
class Record:
    def __init__(self, track, row, kind, sym_y=0, sym_z=0, y=0, z=0):
        self.track = track
        self.row = row
        self.kind = kind
        self.sym_y = sym_y
        self.sym_z = sym_z
        self.y = y
        self.z = z

    def key(self):
        if self.kind == KIND_RAW:
            return (self.track, self.row, self.kind, self.y & 0xFFFFF, self.z & 0xFFFFF)
        return (self.track, self.row, self.kind, self.sym_y, self.sym_z)

    def __repr__(self):
        return "Record%s" % (self.key(),)


def header_bytes(record):
    bits = (record.track & 0x1FF) | ((record.row & 0xFF) << 9) | ((record.kind & 0x3) << 17)
    return [bits & 0xFF, (bits >> 8) & 0xFF, (bits >> 16) & 0xFF]


def raw_bytes(record):
    bits = (record.y & 0xFFFFF) | ((record.z & 0xFFFFF) << 20)
    return [(bits >> (8 * index)) & 0xFF for index in range(5)]


def encode_symbol(state, freq, cum, out):
    limit = freq << SCALE_BITS
    while state >= limit:
        out.append(state & 0xFF)
        state >>= 8
    return ((state // freq) << SCALE_BITS) + (state % freq) + cum


class Frame:
    def __init__(self, sequence, restart, table_set):
        self.sequence = sequence
        self.restart = restart
        self.table_set = table_set
        self.records = 0
        self.coded = 0
        self.data = []
        self.states = [STATE_LOW] * CODERS

    def words(self):
        header = SYNC
        header |= int(self.restart) << 16
        header |= self.table_set << 17
        header |= self.records << 24
        header |= self.coded << 32
        header |= len(self.data) << 40
        header |= (self.sequence & 0xFFFF) << 64
        for coder in range(CODERS):
            header |= self.states[coder] << (80 + 24 * coder)
        words = [header]
        padded = self.data + [0] * (-len(self.data) % 32)
        for start in range(0, len(padded), 32):
            word = 0
            for index, byte in enumerate(padded[start:start + 32]):
                word |= byte << (8 * index)
            words.append(word)
        return words


class Encoder:
    """Packs records into frames; tables[set] = (table_y, table_z)."""

    def __init__(self, tables, frame_records=32):
        self.tables = tables
        self.frame_records = max(1, frame_records)
        self.active = 0
        self.swap_pending = False
        self.sequence = 0
        self.restart = True
        self.frame = None
        self.words = []

    def request_swap(self):
        self.swap_pending = True
        if self.frame is None:
            self.apply_swap()

    def apply_swap(self):
        if self.swap_pending:
            self.active ^= 1
            self.swap_pending = False

    def push(self, record):
        if self.frame is None:
            self.frame = Frame(self.sequence, self.restart, self.active)
        frame = self.frame
        table_y, table_z = self.tables[frame.table_set]
        if record.kind == KIND_CODED:
            freq_y, cum_y = table_fields(table_y[record.sym_y])
            freq_z, cum_z = table_fields(table_z[record.sym_z])
            if freq_y == 0 or freq_z == 0:
                record.kind = KIND_BYPASS
        if record.kind == KIND_CODED:
            coder_y = (2 * frame.coded) % CODERS
            coder_z = (2 * frame.coded + 1) % CODERS
            frame.states[coder_y] = encode_symbol(frame.states[coder_y], freq_y, cum_y, frame.data)
            frame.states[coder_z] = encode_symbol(frame.states[coder_z], freq_z, cum_z, frame.data)
            frame.coded += 1
        elif record.kind == KIND_BYPASS:
            frame.data += [record.sym_y, record.sym_z]
        else:
            frame.data += raw_bytes(record)
        frame.data += header_bytes(record)
        frame.records += 1
        if frame.records >= self.frame_records or len(frame.data) > FRAME_BYTES - RECORD_MAX_BYTES:
            self.close()

    def close(self):
        if self.frame is None:
            return
        self.words += self.frame.words()
        self.frame = None
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.restart = False
        self.apply_swap()


# DECODER
class DecodeError(Exception):
    pass


def lookup(table, slot):
    for symbol in range(256):
        freq, cum = table_fields(table[symbol])
        if freq and cum <= slot < cum + freq:
            return symbol, freq, cum
    raise DecodeError("no symbol for slot %d" % slot)


def split_frames(words):
    """Yields (header fields, data bytes) for each frame of an output word list."""
    index = 0
    while index < len(words):
        header = words[index]
        if header & 0xFFFF != SYNC:
            raise DecodeError("bad sync at word %d" % index)
        fields = {
            "restart": (header >> 16) & 1,
            "table_set": (header >> 17) & 1,
            "records": (header >> 24) & 0xFF,
            "coded": (header >> 32) & 0xFF,
            "bytes": (header >> 40) & 0x7FF,
            "sequence": (header >> 64) & 0xFFFF,
            "states": [(header >> (80 + 24 * c)) & 0xFFFFFF for c in range(CODERS)],
        }
        count = (fields["bytes"] + 31) // 32
        data = []
        for word in words[index + 1:index + 1 + count]:
            data += [(word >> (8 * b)) & 0xFF for b in range(32)]
        yield fields, data[:fields["bytes"]]
        index += 1 + count


def decode_frame(fields, data, tables):
    table_y, table_z = tables[fields["table_set"]]
    states = list(fields["states"])
    position = len(data)
    coded = fields["coded"]
    records = []

    def take(count):
        nonlocal position
        if position < count:
            raise DecodeError("frame underrun")
        position -= count
        return data[position:position + count]

    def decode(coder, table):
        symbol, freq, cum = lookup(table, states[coder] & 0xFFF)
        state = freq * (states[coder] >> SCALE_BITS) + (states[coder] & 0xFFF) - cum
        while state < STATE_LOW:
            state = (state << 8) | take(1)[0]
        states[coder] = state
        return symbol

    for _ in range(fields["records"]):
        header = take(3)
        bits = header[0] | (header[1] << 8) | (header[2] << 16)
        record = Record(bits & 0x1FF, (bits >> 9) & 0xFF, (bits >> 17) & 0x3)
        if record.kind == KIND_CODED:
            coded -= 1
            record.sym_z = decode((2 * coded + 1) % CODERS, table_z)
            record.sym_y = decode((2 * coded) % CODERS, table_y)
        elif record.kind == KIND_BYPASS:
            record.sym_y, record.sym_z = take(2)
        elif record.kind == KIND_RAW:
            raw = take(5)
            bits = sum(byte << (8 * index) for index, byte in enumerate(raw))
            y = bits & 0xFFFFF
            z = (bits >> 20) & 0xFFFFF
            record.y = y - (1 << 20) if y & 0x80000 else y
            record.z = z - (1 << 20) if z & 0x80000 else z
        else:
            raise DecodeError("reserved record kind")
        records.append(record)
    if position != 0 or coded != 0 or any(state != STATE_LOW for state in states):
        raise DecodeError("frame does not close")
    records.reverse()
    return records


def decode_stream(words, tables):
    records = []
    for fields, data in split_frames(words):
        records += decode_frame(fields, data, tables)
    return records


def rebuild(records, config):
    """Replays the filter from decoded records; returns clusters and the track store."""
    from trc_filter import QMAX
    store = {}
    clusters = []
    for record in records:
        if record.kind == KIND_RAW:
            track = initial_track(record.y, record.z, record.row, config)
            clusters.append((record.track, record.row, record.y << 2, record.z << 2, 0, 0))
        else:
            previous = store[record.track]
            track, y_scaled, z_scaled, step_y, step_z = replay(previous, record, config)
            clusters.append((record.track, record.row, y_scaled, z_scaled, step_y, step_z))
        store[record.track] = track
    return clusters, store


def replay(previous, record, config):
    """Decoder side of one coded cluster: the reconstructed coordinates and the new track."""
    from trc_filter import refit, shift_round, saturate
    # Search the measurement that gives the sent symbols: the decoder knows the prediction,
    # so it rebuilds the coordinate directly from the reconstructed residual.
    probe = refit(previous, True, False, record.row, 0, 0, config)
    step_y = probe.detail["step_y"]
    step_z = probe.detail["step_z"]
    xp0 = -probe.detail["residual_y"]
    xp1 = -probe.detail["residual_z"]
    y_scaled = xp0 + ((record.sym_y - 128) << step_y)
    z_scaled = xp1 + ((record.sym_z - 128) << step_z)
    # Any coordinate in the rounding interval gives the same symbols and the same update.
    y = y_scaled >> 2
    z = z_scaled >> 2
    result = refit(previous, True, False, record.row, y, z, config)
    if result.kind == KIND_RAW or (result.sym_y, result.sym_z) != (record.sym_y, record.sym_z):
        result = _search(previous, record, config, y, z)
    return result.track, y_scaled, z_scaled, step_y, step_z


def _search(previous, record, config, y, z):
    from trc_filter import refit
    for dy in range(-2, 3):
        for dz in range(-2, 3):
            result = refit(previous, True, False, record.row, y + dy, z + dz, config)
            if result.kind != KIND_RAW and (result.sym_y, result.sym_z) == (record.sym_y, record.sym_z):
                return result
    raise DecodeError("no coordinate reproduces the symbols of track %d" % record.track)
