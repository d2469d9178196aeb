WIDTH = 20
MAX_ROW_STEP = 15
QMAX = 127

# FIXED-POINT EXPONENTS
# A stored integer v means v * 2**exponent in coordinate units (u) and pad rows.
STATE_EXP = [-2, -2, -8, -8, -14]
COV_EXP = [-1, -1, -5, -5, -9]
GAIN_EXP = {2: -16, 3: -16, 4: -19}
SINV_EXP = -18
S_EXP = COV_EXP[0] + COV_EXP[1]

# STATE LAYOUT
STATE_NAMES = ["x0", "x1", "x2", "x3", "x4"]
COV_PAIRS = [(i, j) for i in range(5) for j in range(i, 5)]
COV_NAMES = ["p%d%d" % pair for pair in COV_PAIRS]
WORD_NAMES = STATE_NAMES + COV_NAMES

# row-step Jacobian: the derivative that feeds each parameter
NEXT = {0: 2, 1: 3, 2: 4}


def saturate(value, bits=WIDTH):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return max(low, min(high, value))


def shift_round(value, shift):
    """Arithmetic shift right with round half up; a negative shift is a left shift."""
    if shift <= 0:
        return value << (-shift)
    return (value + (1 << (shift - 1))) >> shift


def msb_index(value):
    return value.bit_length() - 1


def cov_name(i, j):
    return "p%d%d" % (min(i, j), max(i, j))


def cov_exp(i, j):
    return COV_EXP[i] + COV_EXP[j]


# ARRAY PROGRAM
# Every array term is one or two products summed in the return path. Each term but det is then
# shifted, rounded and saturated to 23 bits. Terms add exactly, and a value is saturated to 20 bits
# when it is read.
class Term:
    def __init__(self, dst, products, shift, round_name, wide=False):
        self.dst = dst
        self.products = products          # list of (sign, operand_a, operand_b)
        self.shift = shift
        self.round = round_name
        self.wide = wide

    def __repr__(self):
        return "Term(%s <- %s >> %d)" % (self.dst, self.products, self.shift)


def prediction_terms():
    terms = []
    for i in range(3):
        terms.append(Term("xp%d" % i, [(1, "a", STATE_NAMES[NEXT[i]])], STATE_EXP[i] - STATE_EXP[NEXT[i]], "predict"))
    for (i, j) in COV_PAIRS:
        if i > 2:
            continue
        dst = "pp%d%d" % (i, j)
        if i == j:
            linear = [(1, "a2x", cov_name(i, NEXT[i]))]
        else:
            linear = [(1, "a", cov_name(NEXT[i], j))]
            if j in NEXT:
                linear.append((1, "a", cov_name(i, NEXT[j])))
        terms.append(Term(dst, linear, 4, "predict"))
        if j in NEXT:
            terms.append(Term(dst, [(1, "asq", cov_name(NEXT[i], NEXT[j]))], 8, "predict"))
    return terms


def det_terms():
    return [Term("det", [(1, "s00", "s11"), (-1, "s01", "s01")], 0, "det", wide=True)]


def gain_terms():
    terms = []
    for i in (2, 3, 4):
        shift = GAIN_EXP[i] - (COV_EXP[i] + COV_EXP[0] + SINV_EXP)
        p_i0 = "pp0%d" % i
        p_i1 = "pp1%d" % i
        terms.append(Term("k%d0" % i, [(1, p_i0, "si00"), (1, p_i1, "si01")], shift, "gain"))
        terms.append(Term("k%d1" % i, [(1, p_i0, "si01"), (1, p_i1, "si11")], shift, "gain"))
    return terms


def update_terms():
    terms = []
    for i in (2, 3, 4):
        shift = STATE_EXP[i] - (GAIN_EXP[i] + STATE_EXP[0])
        terms.append(Term("xn%d" % i, [(1, "k%d0" % i, "ry_hat"), (1, "k%d1" % i, "rz_hat")], shift, "update"))
    for (i, j) in COV_PAIRS:
        if i < 2:
            continue
        shift = COV_EXP[i] - GAIN_EXP[i] - COV_EXP[0]
        terms.append(Term("pn%d%d" % (i, j), [(-1, "k%d0" % i, predicted_cov_name(0, j)),
                                               (-1, "k%d1" % i, predicted_cov_name(1, j))], shift, "update"))
    return terms


def predicted_cov_name(i, j):
    i, j = min(i, j), max(i, j)
    if i <= 2:
        return "pp%d%d" % (i, j)
    return "p%d%d" % (i, j)


def array_program():
    return prediction_terms() + det_terms() + gain_terms() + update_terms()


def array_product_count():
    return sum(len(term.products) for term in array_program())


# RECIPROCAL TABLE
def reciprocal_table():
    return [(2 ** 18 + (256 + index) // 2) // (256 + index) for index in range(256)]


RECIPROCAL = reciprocal_table()


def reciprocal(det):
    """Normalized reciprocal of a positive determinant: (mantissa, exponent)."""
    exponent = msb_index(det)
    if exponent >= 8:
        index = (det >> (exponent - 8)) & 0xFF
    else:
        index = (det << (8 - exponent)) & 0xFF
    return RECIPROCAL[index], exponent


# CONFIGURATION
class Config:
    def __init__(self, ry=4, rz=4, qshift=0, init_p22=1 << 12, init_p33=1 << 12, init_p44=1 << 12):
        self.ry = ry
        self.rz = rz
        self.qshift = qshift
        self.init_p22 = init_p22
        self.init_p33 = init_p33
        self.init_p44 = init_p44


# TRACK STATE
class Track:
    def __init__(self, values=None, last_row=0, hits=0):
        self.values = dict(values) if values else {name: 0 for name in WORD_NAMES}
        self.last_row = last_row
        self.hits = hits

    def copy(self):
        return Track(self.values, self.last_row, self.hits)

    def pack(self):
        word = 0
        for index, name in enumerate(WORD_NAMES):
            word |= (self.values[name] & 0xFFFFF) << (20 * index)
        word |= (self.last_row & 0xFF) << 400
        word |= (self.hits & 0xFF) << 408
        return word

    @staticmethod
    def unpack(word):
        values = {}
        for index, name in enumerate(WORD_NAMES):
            raw = (word >> (20 * index)) & 0xFFFFF
            values[name] = raw - (1 << 20) if raw & 0x80000 else raw
        return Track(values, (word >> 400) & 0xFF, (word >> 408) & 0xFF)


def initial_track(y, z, row, config):
    track = Track()
    track.values["x0"] = saturate(y << 2)
    track.values["x1"] = saturate(z << 2)
    track.values["p00"] = 1 << (config.ry + 2)
    track.values["p11"] = 1 << (config.rz + 2)
    track.values["p22"] = config.init_p22
    track.values["p33"] = config.init_p33
    track.values["p44"] = config.init_p44
    track.last_row = row
    track.hits = 1
    return track


def quantize(residual, variance, qshift):
    """Step exponent from the predicted variance, and the rounded symbol value."""
    step = max(0, min(12, ((msb_index(variance) + 2) >> 1) + qshift))
    return step, shift_round(residual, step)


class Result:
    """What one cluster produces: record kind, symbols and the written-back track."""

    def __init__(self, kind, sym_y=0, sym_z=0, track=None, detail=None):
        self.kind = kind
        self.sym_y = sym_y
        self.sym_z = sym_z
        self.track = track
        self.detail = detail or {}


KIND_CODED = 0
KIND_RAW = 1
KIND_BYPASS = 2


def run_terms(terms, values, accumulators):
    """Apply array terms in list order; accumulation is exact, so order is free."""
    for term in terms:
        total = 0
        for sign, name_a, name_b in term.products:
            total += sign * operand(values, accumulators, name_a) * operand(values, accumulators, name_b)
        if term.wide:
            accumulators[term.dst] = accumulators.get(term.dst, 0) + total
        else:
            accumulators[term.dst] = accumulators.get(term.dst, 0) + saturate(shift_round(total, term.shift), 23)


def operand(values, accumulators, name):
    if name in accumulators:
        return saturate(accumulators[name])
    return values[name]


def refit(track, valid, first, row, y, z, config):
    """One cluster through the filter. Returns a Result with the track to write back."""
    detail = {}
    step_rows = row - track.last_row
    values = dict(track.values)
    values["a"] = step_rows
    values["a2x"] = 2 * step_rows
    values["asq"] = step_rows * step_rows

    acc = {}
    # PREDICTION
    for i in range(3):
        acc["xp%d" % i] = values[STATE_NAMES[i]]
    for (i, j) in COV_PAIRS:
        if i <= 2:
            acc["pp%d%d" % (i, j)] = values["p%d%d" % (i, j)]
    acc["pp00"] += 1 << (config.ry + 2)
    acc["pp11"] += 1 << (config.rz + 2)
    run_terms(prediction_terms(), values, acc)
    s00 = saturate(acc["pp00"])
    s11 = saturate(acc["pp11"])
    s01 = saturate(acc["pp01"])
    values["s00"] = s00
    values["s11"] = s11
    values["s01"] = s01
    xp = [saturate(acc["xp0"]), saturate(acc["xp1"]), saturate(acc["xp2"]), values["x3"], values["x4"]]

    # RESIDUALS AND SYMBOLS
    residual_y = (y << 2) - xp[0]
    residual_z = (z << 2) - xp[1]
    escape = first or not valid or abs(step_rows) > MAX_ROW_STEP or s00 <= 0 or s11 <= 0
    step_y = step_z = 0
    q_y = q_z = 0
    if s00 > 0:
        step_y, q_y = quantize(residual_y, s00, config.qshift)
    if s11 > 0:
        step_z, q_z = quantize(residual_z, s11, config.qshift)
    if abs(q_y) > QMAX or abs(q_z) > QMAX:
        escape = True
    ry_hat = saturate(q_y << step_y)
    rz_hat = saturate(q_z << step_z)
    values["ry_hat"] = ry_hat
    values["rz_hat"] = rz_hat
    detail.update(residual_y=residual_y, residual_z=residual_z, step_y=step_y, step_z=step_z)

    # DETERMINANT AND INVERSE
    run_terms(det_terms(), values, acc)
    det = acc["det"]
    if det <= 0:
        escape = True
    if not escape:
        mantissa, exponent = reciprocal(det)
        values["si00"] = saturate(shift_round(s11 * mantissa, exponent - 10))
        values["si01"] = saturate(shift_round(-s01 * mantissa, exponent - 10))
        values["si11"] = saturate(shift_round(s00 * mantissa, exponent - 10))
    else:
        values["si00"] = values["si01"] = values["si11"] = 0
    detail.update(det=det)

    if escape:
        return Result(KIND_RAW, track=initial_track(y, z, row, config), detail=detail)

    # GAIN AND UPDATE ON THE ARRAY
    for name in ("xn2", "xn3", "xn4"):
        acc[name] = xp[int(name[2])]
    for (i, j) in COV_PAIRS:
        if i >= 2:
            acc["pn%d%d" % (i, j)] = operand(values, acc, predicted_cov_name(i, j))
    run_terms(gain_terms(), values, acc)
    run_terms(update_terms(), values, acc)

    # UPDATE ON THE RECIPROCAL UNIT
    si00, si01, si11 = values["si00"], values["si01"], values["si11"]
    ry, rz = config.ry, config.rz
    new = Track()
    new.values["x0"] = saturate(xp[0] + ry_hat - shift_round(si00 * ry_hat + si01 * rz_hat, 18 - ry))
    new.values["x1"] = saturate(xp[1] + rz_hat - shift_round(si01 * ry_hat + si11 * rz_hat, 18 - rz))
    for i in (2, 3, 4):
        new.values["x%d" % i] = saturate(acc["xn%d" % i])
    new.values["p00"] = saturate((1 << (ry + 2)) - shift_round(si00, 16 - 2 * ry))
    new.values["p01"] = saturate(-shift_round(si01, 16 - ry - rz))
    new.values["p11"] = saturate((1 << (rz + 2)) - shift_round(si11, 16 - 2 * rz))
    for i in (2, 3, 4):
        k_i0 = saturate(acc["k%d0" % i])
        k_i1 = saturate(acc["k%d1" % i])
        base = COV_EXP[i] + COV_EXP[0] - GAIN_EXP[i]
        new.values["p0%d" % i] = saturate(shift_round(k_i0, base - ry))
        new.values["p1%d" % i] = saturate(shift_round(k_i1, base - rz))
    for (i, j) in COV_PAIRS:
        if i >= 2:
            new.values["p%d%d" % (i, j)] = saturate(acc["pn%d%d" % (i, j)])
    new.last_row = row
    new.hits = min(255, track.hits + 1)
    return Result(KIND_CODED, sym_y=q_y + 128, sym_z=q_z + 128, track=new, detail=detail)


class Filter:
    """Track store, track-valid bits and the refit of each accepted cluster."""

    def __init__(self, config, store=None):
        self.config = config
        self.store = store if store is not None else {}
        self.valid = [False] * 512

    def reset(self):
        self.valid = [False] * 512

    def process(self, track_id, row, first, y, z):
        track = self.store.get(track_id, Track())
        result = refit(track, self.valid[track_id], first, row, y, z, self.config)
        self.store[track_id] = result.track
        self.valid[track_id] = True
        return result
