# ============================================================================
# irc_model.py : cluster reference model
# ============================================================================
"""Reference model of irc_cluster as seen at its ports.

An operation starts with a ring write of OP and runs when its stream beats
are handed to run(), which returns the result stream as four 32-bit lanes.
Arithmetic comes from irc_fp, bit for bit.
"""

from irc_fp import add64, dot32, f64_to_f32, fma64, mag63

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------

REG_ID          = 0x00
REG_RING_STATUS = 0x01
REG_OP          = 0x10
REG_STATUS      = 0x11
REG_PANEL_CFG   = 0x12
REG_LOAD_CFG    = 0x13
REG_THRESH_HI   = 0x14
REG_THRESH_LO   = 0x15
REG_NORM_HI     = 0x16
REG_NORM_LO     = 0x17

ID_VALUE = 0x49524301

OP_PANEL32 = 1
OP_RESID   = 2
OP_LOAD    = 3
OP_UPDATE  = 4

PANEL_CFG_MASK = 0x03F81FFF
LOAD_CFG_MASK  = 0x03FCFF03

CORE_REGS = (REG_OP, REG_STATUS, REG_PANEL_CFG, REG_LOAD_CFG,
             REG_THRESH_HI, REG_THRESH_LO, REG_NORM_HI, REG_NORM_LO)
WRITABLE = (REG_OP, REG_PANEL_CFG, REG_LOAD_CFG, REG_THRESH_HI, REG_THRESH_LO)

WORDS = 1024
TILES = 4
ROWS = 256
BEATS_PER_PANEL = 256


class ModelError(Exception):
    pass


# ----------------------------------------------------------------------------
# Ring frames
# ----------------------------------------------------------------------------

def header(resp, write, err, hop, addr):
    return (resp << 15) | (write << 14) | (err << 13) | ((hop & 0x3F) << 7) | (addr & 0x7F)


def forward(flit0):
    """Header of a frame as the node passes it on, or None when consumed."""
    if flit0 >> 15:
        return flit0
    hop = (flit0 >> 7) & 0x3F
    if hop == 0:
        return None
    return (flit0 & ~(0x3F << 7)) | ((hop - 1) << 7)


# ----------------------------------------------------------------------------
# Cluster
# ----------------------------------------------------------------------------

class Cluster:

    def __init__(self):
        self.x = [None] * WORDS
        self.b = [None] * WORDS
        self.b_copy = [[None] * ROWS for _ in range(TILES)]
        self.overrun = 0
        self.core_in_reset = False
        self.core_reset()

    # Resets
    def core_reset(self):
        """Core registers back to reset values; the vector memories keep nothing known."""
        self.op = 0
        self.busy = 0
        self.converged = 0
        self.framing = 0
        self.flags = 0
        self.panel_cfg = 0
        self.load_cfg = 0
        self.thresh = 0
        self.norm = 0
        self.pending = None

    def ring_reset(self):
        self.overrun = 0

    # Register fields
    def status(self):
        return self.busy | (self.converged << 1) | (self.framing << 2) | (self.flags << 4)

    def panels(self):
        return (self.panel_cfg & 0xFF) + 1

    def passes(self):
        return ((self.panel_cfg >> 8) & 0xF) + 1

    def vsrc(self):
        return (self.panel_cfg >> 12) & 1

    def vbase(self):
        return (self.panel_cfg >> 16) & 0x3FF

    def target(self):
        return self.load_cfg & 3

    def load_beats(self):
        return ((self.load_cfg >> 8) & 0xFF) + 1

    def load_base(self):
        return (self.load_cfg >> 16) & 0x3FF

    def stream_beats(self, code=None):
        """Beats that the operation in OP (or code) takes from the stream."""
        code = self.op if code is None else code
        if code in (OP_PANEL32, OP_RESID):
            return TILES * self.panels() * BEATS_PER_PANEL
        return self.load_beats()

    # Ring access
    def access(self, write, addr, data=0):
        """One register access; returns (err, response data, data mask)."""
        data &= 0xFFFFFFFF
        if addr == REG_ID:
            if write:
                return 1, data, 0xFFFFFFFF
            return 0, ID_VALUE, 0xFFFFFFFF
        if addr == REG_RING_STATUS:
            if write:
                if data & 1:
                    self.overrun = 0
                return 0, data, 0xFFFFFFFF
            return 0, self.overrun | (int(self.core_in_reset) << 1), 0xFFFFFFFF
        if addr not in CORE_REGS:
            return 1, data if write else 0, 0xFFFFFFFF if write else 0
        if self.core_in_reset:
            return 1, data if write else 0, 0xFFFFFFFF if write else 0
        if not write:
            return 0, self.read(addr), 0xFFFFFFFF
        if addr not in WRITABLE or self.busy:
            return 1, data, 0xFFFFFFFF
        if addr == REG_OP:
            return self.start(data & 7), data, 0xFFFFFFFF
        if addr == REG_PANEL_CFG:
            self.panel_cfg = data & PANEL_CFG_MASK
        elif addr == REG_LOAD_CFG:
            self.load_cfg = data & LOAD_CFG_MASK
        elif addr == REG_THRESH_HI:
            self.thresh = (self.thresh & 0xFFFFFFFF) | (data << 32)
        elif addr == REG_THRESH_LO:
            self.thresh = (self.thresh & ~0xFFFFFFFF) | data
        return 0, data, 0xFFFFFFFF

    def read(self, addr):
        return {
            REG_OP: self.op,
            REG_STATUS: self.status(),
            REG_PANEL_CFG: self.panel_cfg,
            REG_LOAD_CFG: self.load_cfg,
            REG_THRESH_HI: self.thresh >> 32,
            REG_THRESH_LO: self.thresh & 0xFFFFFFFF,
            REG_NORM_HI: self.norm >> 32,
            REG_NORM_LO: self.norm & 0xFFFFFFFF,
        }[addr]

    def start(self, code):
        if code not in (OP_PANEL32, OP_RESID, OP_LOAD, OP_UPDATE):
            return 1
        if code == OP_LOAD and self.target() == 3:
            return 1
        self.op = code
        self.busy = 1
        self.converged = 0
        self.framing = 0
        self.flags = 0
        self.pending = code
        return 0

    # Operations
    def run(self, beats, last_index=None):
        """Feed the running operation its stream; returns the four result lanes.

        beats are 256-bit integers. last_index is the beat that carries
        pnl_last (the final beat when None, -1 for none).
        """
        if not self.busy:
            raise ModelError("no operation running")
        count = self.stream_beats()
        if len(beats) != count:
            raise ModelError("operation %d takes %d beats, got %d" % (self.op, count, len(beats)))
        if last_index is None:
            last_index = count - 1
        self.framing = int(last_index != count - 1)
        lanes = {
            OP_PANEL32: self._panel32,
            OP_RESID: self._resid,
            OP_LOAD: self._load,
            OP_UPDATE: self._update,
        }[self.op](beats)
        self.busy = 0
        self.pending = None
        return lanes

    def _vector(self):
        return self.b if self.vsrc() else self.x

    def _panel32(self, beats):
        source = self._vector()
        vectors = []
        for q in range(self.passes()):
            words = []
            for k in range(8):
                value = source[(self.vbase() + 8 * q + k) % WORDS]
                if value is None:
                    raise ModelError("PANEL32 reads an unloaded word")
                words.append(f64_to_f32(value))
            vectors.append(words)
        lanes = [[] for _ in range(TILES)]
        for index in range(TILES * self.panels()):
            tile = index % TILES
            panel = beats[index * ROWS:(index + 1) * ROWS]
            rows = [[(beat >> (32 * k)) & 0xFFFFFFFF for k in range(8)] for beat in panel]
            for vector in vectors:
                lanes[tile].extend(dot32(row, vector) for row in rows)
        return lanes

    def _resid(self, beats):
        columns = 4 * self.panels()
        for j in range(columns):
            if self.x[j] is None:
                raise ModelError("RESID reads an unloaded x word")
        r = []
        for tile in range(TILES):
            for row in range(ROWS):
                value = self.b_copy[tile][row]
                if value is None:
                    raise ModelError("RESID reads an unloaded b copy")
                r.append(value)
        flags = 0
        for index in range(TILES * self.panels()):
            tile = index % TILES
            panel = index // TILES
            for row in range(ROWS):
                beat = beats[index * ROWS + row]
                i = tile * ROWS + row
                for c in range(4):
                    a = (beat >> (64 * c)) & 0xFFFFFFFFFFFFFFFF
                    r[i], f = fma64(a, self.x[4 * panel + c], r[i])
                    flags |= f
        self.flags = flags
        self.norm = max(mag63(value) for value in r)
        self.converged = int((self.norm >> 52) != 0x7FF and self.norm <= (self.thresh & ((1 << 63) - 1)))
        lanes = [[] for _ in range(TILES)]
        for tile in range(TILES):
            for i in range(ROWS // 2):
                low = r[tile * ROWS + i]
                high = r[tile * ROWS + 128 + i]
                lanes[0].append(low & 0xFFFFFFFF)
                lanes[1].append(low >> 32)
                lanes[2].append(high & 0xFFFFFFFF)
                lanes[3].append(high >> 32)
        return lanes

    def _words(self, beats):
        base = self.load_base()
        for n, beat in enumerate(beats):
            for w in range(4):
                yield (base + 4 * n + w) % WORDS, (beat >> (64 * w)) & 0xFFFFFFFFFFFFFFFF

    def _load(self, beats):
        target = self.target()
        for g, value in self._words(beats):
            if target == 0:
                self.x[g] = value
            else:
                self.b[g] = value
            if target == 2:
                self.b_copy[g // ROWS][g % ROWS] = value
        return [[] for _ in range(TILES)]

    def _update(self, beats):
        flags = 0
        for g, value in self._words(beats):
            if self.x[g] is None:
                raise ModelError("UPDATE reads an unloaded x word")
            self.x[g], f = add64(self.x[g], value)
            flags |= f
        self.flags = flags
        return [[] for _ in range(TILES)]
