# ----------------------------------------------------------------------
# sd_model.py    Bit-exact reference model of the detector
# ----------------------------------------------------------------------

import math

# ----------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------
CHILDREN_PER_CYCLE = 1
D                  = 20
MAX_CAP            = 64
LEVELS             = 8
PD_MAX             = (1 << 24) - 1
RADIUS_DEFAULT     = PD_MAX
BLOCK_DEFAULT      = 256
NEW_SYMBOL_BUSY    = 4
REFILL_BUSY        = 2

KIND_VECTOR    = 0
KIND_ROW_FIRST = 1
KIND_ROW_NEXT  = 2
KIND_CONFIG    = 3

ROFF_ORDER = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]


# ----------------------------------------------------------------------
# Integer helpers
# ----------------------------------------------------------------------
def rnd(v, s):
    if s >= 1:
        return (v + (1 << (s - 1))) >> s
    if s == 0:
        return v
    return v << (-s)


def sat(v, lo, hi):
    return max(lo, min(hi, v))


def ceil_div(a, b):
    return -((-a) // b)


def signed(v, bits):
    v &= (1 << bits) - 1
    return v - (1 << bits) if v >> (bits - 1) else v


def pack_complex(value, bits=12):
    re, im = value
    mask = (1 << bits) - 1
    return ((im & mask) << bits) | (re & mask)


def unpack_complex(word, bits=12):
    return (signed(word, bits), signed(word >> bits, bits))


# ----------------------------------------------------------------------
# Configuration decode
# ----------------------------------------------------------------------
def effective_cap(value):
    value &= 0x7F
    if value == 0 or value > MAX_CAP:
        return MAX_CAP
    return max(value, D)


def effective_block_length(value):
    value &= 0x1FF
    if value == 0 or value > 256:
        return 256
    return value


# ----------------------------------------------------------------------
# Reciprocal square root
# ----------------------------------------------------------------------
def rsqrt_entry(i):
    return math.floor(2 ** 15 / math.sqrt((i + 0.5) / 16) + 0.5)


RSQRT_TABLE = {i: rsqrt_entry(i) for i in range(16, 64)}


def rsqrt(x):
    n = x.bit_length()
    sh = 2 * ceil_div(n - 16, 2)
    m = x >> sh if sh >= 0 else x << (-sh)
    y0 = RSQRT_TABLE[m >> 10]

    a1 = rnd(y0 * y0, 15)
    b1 = rnd(m * a1, 14)
    c = 3 * (1 << 15) - b1
    y1 = rnd(y0 * c, 16)
    return m, sh, y1


# ----------------------------------------------------------------------
# QR by modified Gram-Schmidt
# ----------------------------------------------------------------------
A_LO = -(1 << 17)
A_HI = (1 << 17) - 1


def qr(H):
    a = [[[sat(H[r][c][0] * 16, A_LO, A_HI), sat(H[r][c][1] * 16, A_LO, A_HI)]
          for c in range(4)] for r in range(4)]
    q = [[(0, 0)] * 4 for _ in range(4)]
    rdiag = [0] * 4
    inv = [0] * 4
    shift = [0] * 4
    roff = {pair: (0, 0) for pair in ROFF_ORDER}

    for k in range(4):
        x = sum(a[r][k][0] ** 2 + a[r][k][1] ** 2 for r in range(4))
        if x == 0:
            inv[k] = 4095
            shift[k] = 7
            continue

        m, sh, y1 = rsqrt(x)
        half = sh // 2
        rdiag[k] = sat(rnd(m * y1, 28 - half), 0, 2047)
        shift[k] = sat(5 - half, 0, 7)
        inv[k] = sat(rnd(y1, half - 2 + shift[k]), 0, 4095)
        for r in range(4):
            q[r][k] = (sat(rnd(a[r][k][0] * y1, 11 + half), -2048, 2047),
                       sat(rnd(a[r][k][1] * y1, 11 + half), -2048, 2047))

        for j in range(k + 1, 4):
            p_re = 0
            p_im = 0
            for r in range(4):
                q_re, q_im = q[r][k]
                a_re, a_im = a[r][j]
                p_re += q_re * a_re + q_im * a_im
                p_im += q_re * a_im - q_im * a_re
            roff[(k, j)] = (sat(rnd(p_re, 17), -2048, 2047), sat(rnd(p_im, 17), -2048, 2047))

            w_re = rnd(p_re, 11)
            w_im = rnd(p_im, 11)
            for r in range(4):
                q_re, q_im = q[r][k]
                t_re = q_re * w_re - q_im * w_im
                t_im = q_re * w_im + q_im * w_re
                a[r][j][0] = sat(a[r][j][0] - rnd(t_re, 11), A_LO, A_HI)
                a[r][j][1] = sat(a[r][j][1] - rnd(t_im, 11), A_LO, A_HI)

    return dict(q=q, rdiag=rdiag, roff=[roff[pair] for pair in ROFF_ORDER], inv=inv, shift=shift)


# ----------------------------------------------------------------------
# Factor image
# ----------------------------------------------------------------------
def factor_image(fac, radius, cap):
    image = 0
    for r in range(4):
        for c in range(4):
            image |= pack_complex(fac["q"][r][c]) << (24 * (4 * r + c))
    for k in range(4):
        image |= (fac["rdiag"][k] & 0xFFF) << (384 + 12 * k)
        image |= (fac["inv"][k] & 0xFFF) << (576 + 12 * k)
        image |= (fac["shift"][k] & 0x7) << (655 + 3 * k)
    for i in range(6):
        image |= pack_complex(fac["roff"][i]) << (432 + 24 * i)
    image |= (radius & PD_MAX) << 624
    image |= effective_cap(cap) << 648
    return image


def unpack_image(image):
    q = [[unpack_complex(image >> (24 * (4 * r + c))) for c in range(4)] for r in range(4)]
    rdiag = [(image >> (384 + 12 * k)) & 0xFFF for k in range(4)]
    inv = [(image >> (576 + 12 * k)) & 0xFFF for k in range(4)]
    shift = [(image >> (655 + 3 * k)) & 0x7 for k in range(4)]
    roff = [unpack_complex(image >> (432 + 24 * i)) for i in range(6)]
    radius = (image >> 624) & PD_MAX
    cap = (image >> 648) & 0x7F
    return dict(q=q, rdiag=rdiag, roff=roff, inv=inv, shift=shift), radius, cap


def pack_z(z):
    return sum(pack_complex(z[k], 20) << (40 * k) for k in range(4))


def unpack_z(word):
    return [unpack_complex(word >> (40 * k), 20) for k in range(4)]


def image_beats(image):
    return [(image >> (96 * b)) & ((1 << 96) - 1) for b in range(7)]


# ----------------------------------------------------------------------
# Rotation
# ----------------------------------------------------------------------
Z_LO = -(1 << 19)
Z_HI = (1 << 19) - 1


def rotate(q, y):
    z = []
    for k in range(4):
        p_re = 0
        p_im = 0
        for j in range(4):
            q_re, q_im = q[j][k]
            y_re, y_im = y[j]
            p_re += q_re * y_re + q_im * y_im
            p_im += q_re * y_im - q_im * y_re
        z.append((sat(rnd(p_re, 6), Z_LO, Z_HI), sat(rnd(p_im, 6), Z_LO, Z_HI)))
    return z


# ----------------------------------------------------------------------
# Zig-zag enumeration
# ----------------------------------------------------------------------
class Enumerator:
    def __init__(self, first, prefer_up):
        self.up = first + 2
        self.down = first - 2
        self.prefer_up = prefer_up

    def copy(self):
        other = Enumerator(0, self.prefer_up)
        other.up = self.up
        other.down = self.down
        return other

    def remaining(self):
        above = (31 - self.up) // 2 + 1 if self.up <= 31 else 0
        below = (self.down + 31) // 2 + 1 if self.down >= -31 else 0
        return above + below

    def take_up(self):
        symbol = self.up
        self.up += 2
        return symbol

    def take_down(self):
        symbol = self.down
        self.down -= 2
        return symbol

    def next(self):
        if self.prefer_up and self.up <= 31:
            self.prefer_up = False
            return self.take_up()
        if not self.prefer_up and self.down >= -31:
            self.prefer_up = True
            return self.take_down()
        if self.up <= 31:
            return self.take_up()
        if self.down >= -31:
            return self.take_down()
        return None


def centre(t, inv, shift):
    return rnd(t * inv, 16 - shift)


def first_symbol(c_fx):
    return sat(2 * ceil_div(c_fx, 8) - 1, -31, 31)


def start_enumerator(t, inv, shift):
    c_fx = centre(t, inv, shift)
    s0 = first_symbol(c_fx)
    return s0, Enumerator(s0, c_fx > 4 * s0)


def zigzag(t, inv, shift):
    s0, enumerator = start_enumerator(t, inv, shift)
    order = [s0]
    while enumerator.remaining():
        order.append(enumerator.next())
    return order


def term(t, r, s):
    e_c = sat(rnd(t - r * s, 2), -2048, 2047)
    return e_c * e_c


# ----------------------------------------------------------------------
# Search engine, cycle by cycle
# ----------------------------------------------------------------------
class Level:
    def __init__(self):
        self.target = 0
        self.r = 0
        self.window = []
        self.enumerator = None
        self.initial_window = []
        self.initial_enumerator = None
        self.parent = 0
        self.symbol = 0
        self.pd = 0

    def fill(self, children):
        while len(self.window) < children and self.enumerator.remaining():
            s = self.enumerator.next()
            self.window.append((s, term(self.target, self.r, s)))


def symbol_levels(k):
    return 2 * (3 - k), 2 * (3 - k) + 1


def search(z, fac, radius, cap, children=CHILDREN_PER_CYCLE):
    if children not in (1, 2, 3):
        raise ValueError("children per cycle must be 1, 2 or 3")
    cap = effective_cap(cap)
    roff = dict(zip(ROFF_ORDER, fac["roff"]))
    levels = [Level() for _ in range(LEVELS)]

    def set_up(k):
        b_re, b_im = z[k]
        for j in range(k + 1, 4):
            real_level, imag_level = symbol_levels(j)
            s_re = levels[real_level].symbol
            s_im = levels[imag_level].symbol
            r_re, r_im = roff[(k, j)]
            b_re -= r_re * s_re - r_im * s_im
            b_im -= r_re * s_im + r_im * s_re

        real_level, imag_level = symbol_levels(k)
        for index, t in ((real_level, b_re), (imag_level, b_im)):
            level = levels[index]
            level.target = t
            level.r = fac["rdiag"][k]
            s0, level.enumerator = start_enumerator(t, fac["inv"][k], fac["shift"][k])
            level.window = [(s0, term(t, level.r, s0))]
            level.fill(children)

        imag = levels[imag_level]
        imag.initial_window = list(imag.window)
        imag.initial_enumerator = imag.enumerator.copy()

    def backtrack(index):
        level = levels[index]
        if level.window or not level.enumerator.remaining():
            return 0
        level.fill(children)
        return REFILL_BUSY

    # root set-up ahead of cycle 1
    set_up(3)

    first_descent = True
    best = None
    leaves = []
    index = 0
    busy = 0
    cycle = 0
    cap_hit = 0

    while True:
        cycle += 1
        exhausted = False

        if busy:
            busy -= 1
        else:
            level = levels[index]
            chosen = None
            for i, (s, t) in enumerate(level.window):
                value = min(level.parent + t, PD_MAX)
                if first_descent or value < radius:
                    chosen = i
                    break

            if chosen is None:
                if index == 0:
                    exhausted = True
                else:
                    index -= 1
                    busy = backtrack(index)
            else:
                level.symbol = level.window[chosen][0]
                level.pd = value
                level.window = level.window[chosen + 1:]

                if index == 7:
                    path = tuple(levels[i].symbol for i in range(LEVELS))
                    best = path
                    radius = min(radius, value) if first_descent else value
                    first_descent = False
                    leaves.append((cycle, value, path))
                    index = 6
                    busy = backtrack(index)
                elif index % 2 == 0:
                    child = levels[index + 1]
                    child.parent = value
                    child.window = list(child.initial_window)
                    child.enumerator = child.initial_enumerator.copy()
                    index += 1
                else:
                    levels[index + 1].parent = value
                    set_up(3 - (index + 1) // 2)
                    index += 1
                    busy = NEW_SYMBOL_BUSY

        if exhausted:
            break
        if cycle == cap:
            cap_hit = 1
            break

    return dict(decisions=pack_decisions(best), cap_hit=cap_hit, cycles=cycle, leaves=leaves)


def pack_decisions(path):
    word = 0
    for k in range(4):
        real_level, imag_level = symbol_levels(k)
        word |= ((path[real_level] + 31) // 2) << (10 * k)
        word |= ((path[imag_level] + 31) // 2) << (10 * k + 5)
    return word


def unpack_decisions(word):
    symbols = []
    for k in range(4):
        s_re = 2 * ((word >> (10 * k)) & 0x1F) - 31
        s_im = 2 * ((word >> (10 * k + 5)) & 0x1F) - 31
        symbols.append((s_re, s_im))
    return symbols


# ----------------------------------------------------------------------
# Stream beat packing
# ----------------------------------------------------------------------
def pack_row(values):
    return sum(pack_complex(values[j]) << (24 * j) for j in range(4))


def unpack_row(tdata):
    return [unpack_complex(tdata >> (24 * j)) for j in range(4)]


def pack_config(radius, cap, block_length):
    return (radius & PD_MAX) | ((cap & 0x7F) << 24) | ((block_length & 0x1FF) << 40)


def output_beat(decisions, tag, cap_hit):
    return decisions | ((tag & 0x7F) << 40) | ((cap_hit & 1) << 47)


def channel(H, symbols, noise=None):
    # A transmitted symbol of 32-PAM arrives as H s / 128 in input LSBs,
    # which matches the scaling of R (LSB/4) and of z (LSB/32).
    y = []
    for r in range(4):
        y_re = 0
        y_im = 0
        for c in range(4):
            h_re, h_im = H[r][c]
            s_re, s_im = symbols[c]
            y_re += h_re * s_re - h_im * s_im
            y_im += h_re * s_im + h_im * s_re
        n_re, n_im = noise[r] if noise else (0, 0)
        y.append((sat(rnd(y_re, 7) + n_re, -2048, 2047), sat(rnd(y_im, 7) + n_im, -2048, 2047)))
    return y


# ----------------------------------------------------------------------
# Whole detector, beat by beat
# ----------------------------------------------------------------------
class Detector:
    def __init__(self, children=CHILDREN_PER_CYCLE):
        self.children = children
        self.beats = []
        self.reset()

    def reset(self):
        self.radius = RADIUS_DEFAULT
        self.cap = MAX_CAP
        self.block_length = BLOCK_DEFAULT
        self.rows = []
        self.row_params = None
        self.tag = 0
        self.block = None
        self.reset_index = len(self.beats)

    def feed(self, tuser, tdata):
        tuser &= 3
        tdata &= (1 << 96) - 1

        if tuser == KIND_ROW_FIRST:
            self.rows = [unpack_row(tdata)]
            self.row_params = (self.radius, self.cap, self.block_length)
            return

        if tuser == KIND_ROW_NEXT:
            if 1 <= len(self.rows) <= 3:
                self.rows.append(unpack_row(tdata))
                if len(self.rows) == 4:
                    self.complete_matrix()
            return

        # vector or configuration discards an incomplete matrix
        self.rows = []

        if tuser == KIND_CONFIG:
            self.radius = tdata & PD_MAX
            self.cap = effective_cap(tdata >> 24)
            self.block_length = effective_block_length(tdata >> 40)
            return

        if self.block is None or self.block["count"] >= self.block["length"]:
            return
        self.block["count"] += 1
        y = unpack_row(tdata)
        z = rotate(self.block["factors"]["q"], y)
        result = search(z, self.block["factors"], self.block["radius"], self.block["cap"], self.children)
        self.beats.append(output_beat(result["decisions"], self.block["tag"], result["cap_hit"]))

    def complete_matrix(self):
        radius, cap, length = self.row_params
        self.tag = (self.tag + 1) % 128
        self.block = dict(tag=self.tag, factors=qr(self.rows), radius=radius, cap=cap,
                          length=length, count=0)
        self.rows = []

    def outputs(self):
        return list(self.beats)

    def outputs_since_reset(self):
        return self.beats[self.reset_index:]
