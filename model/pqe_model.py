# =============================================================================
# pqe_model.py : bit-exact reference model of Hawkbit-PQE
# =============================================================================

from dataclasses import dataclass, field
from decimal import Decimal, getcontext

# =============================================================================
# Register map and defaults
# =============================================================================

DEFAULT_COEF = (
    (  0,  64,   0,   0),
    ( -2,  64,   2,   0),
    ( -3,  61,   6,   0),
    ( -4,  59,  10,  -1),
    ( -4,  56,  14,  -2),
    ( -5,  51,  20,  -2),
    ( -5,  47,  25,  -3),
    ( -4,  41,  30,  -3),
    ( -4,  36,  36,  -4),
    ( -3,  30,  41,  -4),
    ( -3,  25,  47,  -5),
    ( -2,  20,  51,  -5),
    ( -2,  14,  56,  -4),
    ( -1,  10,  59,  -4),
    (  0,   6,  61,  -3),
    (  0,   2,  64,  -2),
)

ADDR_ID          = 0x000
ADDR_CTRL        = 0x004
ADDR_STATUS      = 0x008
ADDR_STATUS_CLR  = 0x00C
ADDR_FRAME_COUNT = 0x010
ADDR_SRC_SIZE    = 0x014
ADDR_REC_SIZE    = 0x018
ADDR_STEP_H      = 0x01C
ADDR_STEP_V      = 0x020
ADDR_C1          = 0x024
ADDR_C2          = 0x028
ADDR_FLOOR       = 0x02C
ADDR_WEIGHT0     = 0x030
ADDR_NORM0       = 0x044
ADDR_LAST_MSSSIM = 0x058
ADDR_LAST_DETAIL = 0x05C
ADDR_COEF0       = 0x080

ID_VALUE    = 0x50514503
BYPASS      = 65536
STEP_MAX    = 57557
STEP_MIN    = 16384
STRIPE      = 512
OVERLAP     = 64
REGION      = 64
LINE_WINDOW = 512
SCALES      = 5


@dataclass
class Settings:
    Ws: int = 1920
    Hs: int = 1080
    Wr: int = 1280
    Hr: int = 720
    STEP_H: int = 0xAAAB
    STEP_V: int = 0xAAAB
    C1: int = 26634
    C2: int = 239708
    FLOOR: int = 256
    WEIGHT: tuple = (2936, 18717, 19667, 15486, 8736)
    NORM: tuple = (1462864, 198354, 103944, 75608, 65530)
    COEF: tuple = DEFAULT_COEF

    @property
    def bypass(self):
        return self.STEP_H == BYPASS and self.STEP_V == BYPASS


def coef_word(taps):
    return sum((tap & 0xFF) << (8 * k) for k, tap in enumerate(taps))


def settings_writes(settings):
    """Register writes (offset, value) that program every setting."""
    writes = [
        (ADDR_SRC_SIZE, (settings.Hs << 16) | settings.Ws),
        (ADDR_REC_SIZE, (settings.Hr << 16) | settings.Wr),
        (ADDR_STEP_H, settings.STEP_H),
        (ADDR_STEP_V, settings.STEP_V),
        (ADDR_C1, settings.C1),
        (ADDR_C2, settings.C2),
        (ADDR_FLOOR, settings.FLOOR),
    ]
    writes += [(ADDR_WEIGHT0 + 4 * j, settings.WEIGHT[j]) for j in range(SCALES)]
    writes += [(ADDR_NORM0 + 4 * j, settings.NORM[j]) for j in range(SCALES)]
    writes += [(ADDR_COEF0 + 4 * p, coef_word(settings.COEF[p])) for p in range(16)]
    return writes


def changed_writes(settings):
    """Writes of the geometry and steps, and of settings that differ from reset."""
    reset = dict(settings_writes(Settings()))
    always = (ADDR_SRC_SIZE, ADDR_REC_SIZE, ADDR_STEP_H, ADDR_STEP_V)
    return [(address, value) for address, value in settings_writes(settings)
            if address in always or reset[address] != value]


def settings_from_writes(writes):
    """Settings after reset and the given writes, with the field masks applied."""
    registers = dict(settings_writes(Settings()))
    for address, value in writes:
        registers[address] = value

    def signed8(value):
        return value - 256 if value & 0x80 else value

    size_src = registers[ADDR_SRC_SIZE]
    size_rec = registers[ADDR_REC_SIZE]
    return Settings(
        Ws=size_src & 0x1FFF,
        Hs=(size_src >> 16) & 0x1FFF,
        Wr=size_rec & 0x1FFF,
        Hr=(size_rec >> 16) & 0x1FFF,
        STEP_H=registers[ADDR_STEP_H] & 0x3FFFF,
        STEP_V=registers[ADDR_STEP_V] & 0x3FFFF,
        C1=registers[ADDR_C1] & 0xFFFFFF,
        C2=registers[ADDR_C2] & 0xFFFFFF,
        FLOOR=registers[ADDR_FLOOR] & 0x1FFFF,
        WEIGHT=tuple(registers[ADDR_WEIGHT0 + 4 * j] & 0x1FFFF for j in range(SCALES)),
        NORM=tuple(registers[ADDR_NORM0 + 4 * j] & 0x1FFFFF for j in range(SCALES)),
        COEF=tuple(tuple(signed8((registers[ADDR_COEF0 + 4 * p] >> (8 * k)) & 0xFF)
                         for k in range(4)) for p in range(16)),
    )


# =============================================================================
# Arming check (specification 9.2)
# =============================================================================

def config_check(settings):
    """Name of the first rule that refuses an ARM, or None when accepted."""
    st = settings
    if (any(size % 4 != 0 or size < 8 for size in (st.Ws, st.Hs, st.Wr))
            or st.Hr == 0
            or any(size > 4096 for size in (st.Ws, st.Hs, st.Wr, st.Hr))):
        return "geometry"
    if not st.bypass and (st.STEP_H > STEP_MAX or st.STEP_H < STEP_MIN
                          or st.STEP_V > BYPASS or st.STEP_V < STEP_MIN):
        return "step"
    if not st.bypass and position(st.Ws - 1, st.STEP_H)[0] > st.Wr:
        return "narrow"
    if st.bypass and (st.Wr != st.Ws or st.Hr != st.Hs):
        return "bypass_size"
    if st.C1 == 0 or st.C2 == 0 or st.FLOOR == 0 or st.FLOOR > 65536:
        return "constants"
    return None


# =============================================================================
# Stripes and upscaling positions (specification 2)
# =============================================================================

def stripe_count(Ws):
    return -(-Ws // STRIPE)


def stripe_bounds(s, Ws):
    x0 = max(0, STRIPE * s - OVERLAP)
    x1 = min(STRIPE * s + STRIPE, Ws)
    return x0, x1


def position(n, step):
    """(ix, ph) of source coordinate n, for px = n*step + off."""
    off = (step - 65536) // 2
    p = n * step + off
    return p >> 16, (p >> 12) & 15


def rec_columns(settings, s):
    """Reconstructed columns [c0, c1) sent for stripe s."""
    x0, x1 = stripe_bounds(s, settings.Ws)
    if settings.bypass:
        return x0, x1
    ix_first = position(x0, settings.STEP_H)[0]
    ix_last = position(x1 - 1, settings.STEP_H)[0]
    c0 = 4 * (max(0, ix_first - 1) // 4)
    c1 = min(settings.Wr, 4 * (-(-(ix_last + 3) // 4)))
    return c0, c1


def clamp(value, low, high):
    return max(low, min(high, value))


# =============================================================================
# Upscaler (specification 3)
# =============================================================================

def filter_taps(n, step, limit):
    """Source coordinate n to (clamped source indices, phase)."""
    i, ph = position(n, step)
    return [clamp(i - 1 + k, 0, limit - 1) for k in range(4)], ph


def filter_output(coef, samples):
    acc = sum(c * v for c, v in zip(coef, samples))
    return clamp((acc + 32) // 64, 0, 255)


def vertical_filter(settings, rec):
    V = []
    for y in range(settings.Hs):
        rows, ph = filter_taps(y, settings.STEP_V, settings.Hr)
        coef = settings.COEF[ph]
        lines = [rec[r] for r in rows]
        V.append([filter_output(coef, [line[c] for line in lines])
                  for c in range(settings.Wr)])
    return V


def horizontal_filter(settings, V):
    taps = [filter_taps(x, settings.STEP_H, settings.Wr) for x in range(settings.Ws)]
    U = []
    for line in V:
        U.append([filter_output(settings.COEF[ph], [line[c] for c in columns])
                  for columns, ph in taps])
    return U


def upscale(settings, rec):
    if settings.bypass:
        return [list(line) for line in rec]
    return horizontal_filter(settings, vertical_filter(settings, rec))


# =============================================================================
# Pyramid (specification 4)
# =============================================================================

def reduce2x2(image):
    height = len(image) // 2
    width = len(image[0]) // 2 if image else 0
    reduced = []
    for y in range(height):
        upper = image[2 * y]
        lower = image[2 * y + 1]
        reduced.append([(upper[2 * x] + upper[2 * x + 1] + lower[2 * x]
                         + lower[2 * x + 1] + 2) // 4 for x in range(width)])
    return reduced


def pyramid(image):
    levels = [image]
    for _ in range(SCALES - 1):
        levels.append(reduce2x2(levels[-1]))
    return levels


# =============================================================================
# Block records and windows (specification 5)
# =============================================================================

def block_record(Px, Py, bx, by):
    """(SX, SY, SXY, SSH) of the 4x4 block (bx, by)."""
    SX = SY = SXY = squares = 0
    for y in range(4 * by, 4 * by + 4):
        line_x = Px[y]
        line_y = Py[y]
        for x in range(4 * bx, 4 * bx + 4):
            a = line_x[x]
            b = line_y[x]
            SX += a
            SY += b
            SXY += a * b
            squares += a * a + b * b
    return SX, SY, SXY, squares // 2


def block_records(Px, Py):
    height = len(Px)
    width = len(Px[0]) if Px else 0
    return {(bx, by): block_record(Px, Py, bx, by)
            for by in range(height // 4) for bx in range(width // 4)}


def restored_ss(record):
    SX, SY, _, SSH = record
    return 2 * SSH + ((SX + SY) % 2)


def window_grid(Ws, Hs):
    """Every evaluated window as (j, bx, by, (column, row) of its region)."""
    for j in range(SCALES):
        width = Ws >> j
        height = Hs >> j
        for by in range((height - 8) // 4 + 1 if height >= 8 else 0):
            cy = (4 * by + 4) << j
            for bx in range((width - 8) // 4 + 1 if width >= 8 else 0):
                cx = (4 * bx + 4) << j
                yield j, bx, by, (cx // REGION, cy // REGION)


def window_sums(blocks, bx, by):
    group = [blocks[(bx + dx, by + dy)] for dy in (0, 1) for dx in (0, 1)]
    Sx = sum(record[0] for record in group)
    Sy = sum(record[1] for record in group)
    Sxy = sum(record[2] for record in group)
    Sss = sum(restored_ss(record) for record in group)
    return Sx, Sy, Sxy, Sss


# =============================================================================
# Evaluator (specification 6)
# =============================================================================

def norm(v):
    """(m, e) with m in [2^15, 2^16) and v close to m * 2^(e-15)."""
    e = v.bit_length() - 1
    m = v >> (e - 15) if e >= 15 else v << (15 - e)
    return m, e


def window_terms(settings, Sx, Sy, Sxy, Sss):
    a = Sx * Sy
    q = Sx * Sx + Sy * Sy
    N1 = 2 * a + settings.C1
    D1 = q + settings.C1
    N2 = 2 * (64 * Sxy - a) + settings.C2
    D2 = 64 * Sss - q + settings.C2
    return N1, D1, N2, D2


def product(ma, mb, exponent):
    """Mantissa product brought back to [2^15, 2^16), with its exponent."""
    p = ma * mb
    if p >= 1 << 31:
        return p >> 16, exponent + 1
    return p >> 15, exponent


def window_term(settings, j, Sx, Sy, Sxy, Sss):
    """Contrast-structure term (scales 0 to 3) or SSIM (scale 4), Q16."""
    N1, D1, N2, D2 = window_terms(settings, Sx, Sy, Sxy, Sss)
    if N2 <= 0:
        return 0
    X = N1 if j == SCALES - 1 else D1

    mD1, eD1 = norm(D1)
    mD2, eD2 = norm(D2)
    mX, eX = norm(X)
    mN, eN = norm(N2)

    mP, eP = product(mD1, mD2, eD1 + eD2)
    mU, eU = product(mN, mX, eN + eX)

    r = -(-(1 << 31) // mP)
    w = mU * r

    sh = 15 + eP - eU
    if sh < 0:
        return 65536
    return min(65536, w >> sh)


# =============================================================================
# Logarithm (specification 7.1)
# =============================================================================

def make_log2_table():
    getcontext().prec = 50
    table = []
    for k in range(65):
        value = Decimal(65536) * (Decimal(64 + k) / Decimal(64)).ln() / Decimal(2).ln()
        table.append(int(value.to_integral_value(rounding="ROUND_HALF_UP")))
    return tuple(table)


T = make_log2_table()

RECIP = (None,) + tuple((131072 + n) // (2 * n) for n in range(1, 17))


def log2_frac(f):
    i = f >> 10
    return T[i] + ((T[i + 1] - T[i]) * (f & 1023) >> 10)


def log2_term(t):
    """L(t) for t in [1, 65536], Q16."""
    assert 1 <= t <= 65536
    e = t.bit_length() - 1
    f = (t << (16 - e)) - 65536
    return (e - 16) * 65536 + log2_frac(f)


def log2_detail(v):
    """LD(v) for v in [1, 2^22), Q16."""
    assert 1 <= v < 1 << 22
    e = v.bit_length() - 1
    if e <= 16:
        f = (v << (16 - e)) - 65536
    else:
        f = (v >> (e - 16)) - 65536
    return e * 65536 + log2_frac(f)


# =============================================================================
# Haar detail (specification 7.3)
# =============================================================================

def haar_detail(image, x, y):
    a, b = image[y][x], image[y][x + 1]
    c, d = image[y + 1][x], image[y + 1][x + 1]
    return abs(a + b - c - d) + abs(a - b + c - d) + abs(a - b - c + d)


def detail_sums(S, U, Ws, Hs):
    """Region (column, row) to (DS, DU)."""
    # Overlap columns stream twice, but each Haar block counts once, in the
    # region that holds it.
    sums = {}
    for y in range(0, Hs, 2):
        for x in range(0, Ws, 2):
            region = (x // REGION, y // REGION)
            DS, DU = sums.get(region, (0, 0))
            sums[region] = (DS + haar_detail(S, x, y), DU + haar_detail(U, x, y))
    return sums


# =============================================================================
# Pooling (specification 7.2 and 7.4)
# =============================================================================

@dataclass
class Window:
    scale: int
    bx: int
    by: int
    Sx: int
    Sy: int
    Sxy: int
    Sss: int
    term: int
    L: int
    region: tuple


@dataclass
class Region:
    column: int
    row: int
    S: list = field(default_factory=lambda: [0] * SCALES)
    columns: list = field(default_factory=lambda: [set() for _ in range(SCALES)])
    rows: list = field(default_factory=lambda: [set() for _ in range(SCALES)])
    windows: list = field(default_factory=lambda: [0] * SCALES)
    J: int = -1
    DS: int = 0
    DU: int = 0
    mean: list = field(default_factory=lambda: [None] * SCALES)
    MSSSIM: int = 0
    DETAIL: int = 0

    @property
    def nx(self):
        return [len(columns) for columns in self.columns]

    @property
    def ny(self):
        return [len(rows) for rows in self.rows]


def region_msssim(settings, region):
    nx, ny = region.nx, region.ny
    present = [j for j in range(SCALES) if region.windows[j] > 0]
    J = len(present) - 1
    assert present == list(range(J + 1)), "scales present are not a prefix"
    for j in present:
        assert region.windows[j] == nx[j] * ny[j]
        assert nx[j] <= 16 >> j and ny[j] <= 16 >> j
    region.J = J

    acc = 0
    for j in present:
        mean = ((region.S[j] * RECIP[nx[j]]) >> 16) * RECIP[ny[j]] >> 16
        region.mean[j] = mean
        acc += settings.WEIGHT[j] * mean
    return ((acc >> 16) * settings.NORM[J]) >> 16


def region_detail(region):
    return log2_detail(region.DU + 1) - log2_detail(region.DS + 1)


def region_counts(Ws, Hs):
    return -(-Ws // REGION), -(-Hs // REGION)


def frame_scores(Ws, Hs, regions):
    columns, rows = region_counts(Ws, Hs)
    RF = (1 << 24) // (columns * rows)
    FRAME_MSSSIM = (sum(region.MSSSIM for region in regions) * RF) >> 24
    FRAME_DETAIL = (sum(region.DETAIL for region in regions) * RF) >> 24
    return FRAME_MSSSIM, FRAME_DETAIL


# =============================================================================
# Score records (interface 3)
# =============================================================================

def signed24(value):
    assert -(1 << 23) <= value < 1 << 23, value
    return value & 0xFFFFFF


def region_record(region):
    return ((region.column << 57) | (region.row << 51) | ((region.J + 1) << 48)
            | (signed24(region.MSSSIM) << 24) | signed24(region.DETAIL))


def frame_record(frame_number, msssim, detail, aborted=False):
    return ((1 << 63) | (int(aborted) << 62) | ((frame_number & 0x3FFF) << 48)
            | (signed24(msssim) << 24) | signed24(detail))


def region_order(Ws, Hs):
    """Regions in output order: stripe, region row, region column."""
    columns, rows = region_counts(Ws, Hs)
    order = []
    for s in range(stripe_count(Ws)):
        first = STRIPE * s // REGION
        last = min(columns, (STRIPE * s + STRIPE) // REGION)
        order += [(column, row) for row in range(rows) for column in range(first, last)]
    return order


# =============================================================================
# Frame
# =============================================================================

@dataclass
class FrameResult:
    settings: Settings
    refused: object = None
    U: list = None
    pyramid_src: list = None
    pyramid_rec: list = None
    blocks: list = None
    windows: list = None
    regions: dict = None
    FRAME_MSSSIM: int = 0
    FRAME_DETAIL: int = 0
    records: list = None


def check_frame(settings, src, rec):
    # Sizes above 4096 fit the register fields and pass the arming check, but
    # they are outside the specified range, so the model does not score them.
    assert settings.Ws <= 4096 and settings.Hs <= 4096, "source above 4096"
    assert settings.Wr <= 4096 and settings.Hr <= 4096, "reconstruction above 4096"
    assert len(src) == settings.Hs and all(len(line) == settings.Ws for line in src)
    assert len(rec) == settings.Hr and all(len(line) == settings.Wr for line in rec)
    if settings.bypass:
        return

    # The arming check does not tie Wr to Ws * STEP_H. Refuse to model a frame
    # whose upscaler would read columns that its stripe does not send.
    for s in range(stripe_count(settings.Ws)):
        x0, x1 = stripe_bounds(s, settings.Ws)
        c0, c1 = rec_columns(settings, s)
        assert 0 < c1 - c0 <= LINE_WINDOW, "stripe %d sends %d columns" % (s, c1 - c0)
        first = filter_taps(x0, settings.STEP_H, settings.Wr)[0][0]
        last = filter_taps(x1 - 1, settings.STEP_H, settings.Wr)[0][3]
        assert c0 <= first and last < c1, "stripe %d reads columns not sent" % s


def run_frame(settings, src, rec, frame_number=0):
    """Score a frame. Returns a FrameResult with every intermediate value."""
    result = FrameResult(settings=settings, refused=config_check(settings), records=[])
    if result.refused:
        return result
    check_frame(settings, src, rec)
    Ws, Hs = settings.Ws, settings.Hs

    result.U = upscale(settings, rec)
    result.pyramid_src = pyramid(src)
    result.pyramid_rec = pyramid(result.U)
    result.blocks = [block_records(Px, Py)
                     for Px, Py in zip(result.pyramid_src, result.pyramid_rec)]

    columns, rows = region_counts(Ws, Hs)
    regions = {(column, row): Region(column, row)
               for row in range(rows) for column in range(columns)}

    result.windows = []
    for j, bx, by, place in window_grid(Ws, Hs):
        Sx, Sy, Sxy, Sss = window_sums(result.blocks[j], bx, by)
        term = window_term(settings, j, Sx, Sy, Sxy, Sss)
        L = log2_term(max(term, settings.FLOOR))
        result.windows.append(Window(j, bx, by, Sx, Sy, Sxy, Sss, term, L, place))
        region = regions[place]
        region.S[j] += L
        region.columns[j].add(bx)
        region.rows[j].add(by)
        region.windows[j] += 1

    for place, (DS, DU) in detail_sums(src, result.U, Ws, Hs).items():
        regions[place].DS = DS
        regions[place].DU = DU

    for region in regions.values():
        region.MSSSIM = region_msssim(settings, region)
        region.DETAIL = region_detail(region)
    result.regions = regions

    result.FRAME_MSSSIM, result.FRAME_DETAIL = frame_scores(Ws, Hs, regions.values())
    result.records = [(0, region_record(regions[place]))
                      for place in region_order(Ws, Hs)]
    result.records.append((1, frame_record(frame_number, result.FRAME_MSSSIM,
                                           result.FRAME_DETAIL)))
    return result


# =============================================================================
# Stream beats (specification 2.4)
# =============================================================================

def stream_beats(image, lines, spans):
    """(tdata, tuser, tlast) of every beat, for the column spans of each stripe."""
    beats = []
    for first, last in spans:
        for y in range(lines):
            line = image[y]
            for x in range(first, last, 4):
                tdata = line[x] | line[x + 1] << 8 | line[x + 2] << 16 | line[x + 3] << 24
                beats.append((tdata, int(not beats), int(x + 4 == last)))
    return beats


def source_beats(settings, src):
    spans = [stripe_bounds(s, settings.Ws) for s in range(stripe_count(settings.Ws))]
    return stream_beats(src, settings.Hs, spans)


def rec_beats(settings, rec):
    spans = [rec_columns(settings, s) for s in range(stripe_count(settings.Ws))]
    return stream_beats(rec, settings.Hr, spans)


def stripe_bases(widths, lines):
    bases = [0]
    for width in widths[:-1]:
        bases.append(bases[-1] + lines * width // 4)
    return bases


def last_needed_beats(settings):
    """Region (column, row) to the index of the last source and rec beat it needs.

    Indices count from 0 at the TUSER beat of each stream. The source beat holds
    the region's bottom-right pixel. The rec beat holds the last tap that the
    upscaler reads for that pixel, or the same pixel in bypass.
    """
    st = settings
    count = stripe_count(st.Ws)
    src_spans = [stripe_bounds(s, st.Ws) for s in range(count)]
    rec_spans = [rec_columns(st, s) for s in range(count)]
    src_bases = stripe_bases([x1 - x0 for x0, x1 in src_spans], st.Hs)
    rec_bases = stripe_bases([c1 - c0 for c0, c1 in rec_spans], st.Hr)

    needed = {}
    for column, row in region_order(st.Ws, st.Hs):
        s = column * REGION // STRIPE
        x = min(column * REGION + REGION - 1, st.Ws - 1)
        y = min(row * REGION + REGION - 1, st.Hs - 1)

        x0, x1 = src_spans[s]
        src_index = src_bases[s] + y * (x1 - x0) // 4 + (x - x0) // 4

        if st.bypass:
            rec_x, rec_y = x, y
        else:
            rec_x = min(st.Wr - 1, position(x, st.STEP_H)[0] + 2)
            rec_y = min(st.Hr - 1, position(y, st.STEP_V)[0] + 2)
        c0, c1 = rec_spans[s]
        assert c0 <= rec_x < c1
        rec_index = rec_bases[s] + rec_y * (c1 - c0) // 4 + (rec_x - c0) // 4

        needed[(column, row)] = (src_index, rec_index)
    return needed
