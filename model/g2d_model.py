"""Reference model of the Veneer-G2D display list, bit for bit on a 16 MB PSRAM image.

Results that the chip leaves undefined, such as texels read from framebuffer data
not yet flushed or an unloaded CLUT entry, raise ModelError.
"""

import sys

MASK32 = 0xFFFFFFFF
MEMORY_BYTES = 1 << 24

CHIP_ID = 0x6D2D0001

STATUS_READY = 1 << 31
STATUS_BUSY = 1 << 0
STATUS_IRQ = 1 << 1
ERR_OVERFLOW = 1 << 8
ERR_BAD_PACKET = 1 << 9
ERR_WRAP = 1 << 10
ERR_RLE = 1 << 11
ERR_UNDERFLOW = 1 << 12

OP_NOP = 0x00
OP_REG = 0x01
OP_DRAW = 0x02
OP_TEX_SETUP = 0x03
OP_CLUT_LOAD = 0x04
OP_FLUSH = 0x05
OP_MEM_WRITE = 0x06
OP_IRQ = 0x07

BOX_ORIGIN = 0x00
BOX_SIZE = 0x01
RASTER_CTRL = 0x02
BAND_HALF = 0x03
LIM_START = 0x10
LIM_XADD = 0x11
LIM_YADD = 0x12
LIM_YADD2 = 0x13
TEX_U0 = 0x30
TEX_V0 = 0x31
TEX_DUDX = 0x32
TEX_DVDX = 0x33
TEX_DUDY = 0x34
TEX_DVDY = 0x35
PIXEL_CTRL = 0x38
CONST_COLOR = 0x39
CONST_ALPHA = 0x3A
COLOR_KEY = 0x3B
FB_BASE = 0x3C
FB_FORMAT = 0x3D

H_ACTIVE = 0x40
H_FRONT = 0x41
H_SYNC = 0x42
H_BACK = 0x43
V_ACTIVE = 0x44
V_FRONT = 0x45
V_SYNC = 0x46
V_BACK = 0x47
SCAN_BASE = 0x48
SCAN_STRIDE = 0x49
PANEL_CTRL = 0x4A

PANEL_RESET = {H_ACTIVE: 800, H_FRONT: 40, H_SYNC: 48, H_BACK: 40,
               V_ACTIVE: 480, V_FRONT: 13, V_SYNC: 3, V_BACK: 29,
               SCAN_BASE: 0, SCAN_STRIDE: 1600, PANEL_CTRL: 0}

FORMAT_ARGB8888 = 0
FORMAT_RGB565 = 1
FORMAT_ARGB4444 = 2
FORMAT_ARGB1555 = 3
FORMAT_A8 = 4
FORMAT_I8 = 5
FORMAT_AI44 = 6
TEXEL_BYTES = {0: 4, 1: 2, 2: 2, 3: 2, 4: 1, 5: 1, 6: 1}

LINE_BYTES = 32


class ModelError(Exception):
    pass


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value & 0x80000000 else value


def mul8(a, f):
    return (a * (f + 1)) >> 8


def lerp(a, b, f):
    return (a * (256 - f) + b * f + 128) >> 8


def sat8(value):
    return min(255, value)


def is_power_of_two(value):
    return value & (value - 1) == 0


def channels(argb):
    return [(argb >> 24) & 0xFF, (argb >> 16) & 0xFF, (argb >> 8) & 0xFF, argb & 0xFF]


def pack(a, r, g, b):
    return (a << 24) | (r << 16) | (g << 8) | b


def expand5(value):
    return (value << 3) | (value >> 2)


def expand6(value):
    return (value << 2) | (value >> 4)


def rgb565_to_argb(value):
    return pack(255, expand5((value >> 11) & 0x1F), expand6((value >> 5) & 0x3F), expand5(value & 0x1F))


def argb_to_rgb565(argb):
    _, r, g, b = channels(argb)
    return ((r >> 3) << 11) | ((g >> 2) << 5) | (b >> 3)


def argb4444_to_argb(value):
    nibbles = [(value >> shift) & 0xF for shift in (12, 8, 4, 0)]
    return pack(*[(n << 4) | n for n in nibbles])


def argb1555_to_argb(value):
    alpha = 255 if value & 0x8000 else 0
    return pack(alpha, expand5((value >> 10) & 0x1F), expand5((value >> 5) & 0x1F), expand5(value & 0x1F))


class Chip:
    """The chip's state as the display list sees it."""

    def __init__(self, memory=None, num_limiters=6):
        self.memory = bytearray(MEMORY_BYTES) if memory is None else memory
        if len(self.memory) != MEMORY_BYTES:
            raise ModelError("the PSRAM image must be 16 MB")
        self.num_limiters = num_limiters
        self.reset()

    def reset(self):
        self.shadow = {}
        self.panel = dict(PANEL_RESET)
        self.texture = {"base": 0, "format": 0, "size": 0}
        self.clut = [None] * 256
        self.status = 0
        self.perf_pixels = 0
        self.dirty = set()
        self.unknown = set()
        self.pending = []

    def reset_keeping_memory(self):
        """rst_n: dirty framebuffer lines are lost, so their PSRAM bytes are no longer known."""
        unknown = self.unknown | self.dirty
        self.reset()
        self.unknown = unknown

    # host side

    def clear(self):
        self.status &= ~(STATUS_IRQ | ERR_OVERFLOW | ERR_BAD_PACKET | ERR_WRAP | ERR_RLE | ERR_UNDERFLOW)
        self.perf_pixels = 0

    def read_register(self, address):
        if address == 0x00:
            return STATUS_READY | self.status
        if address == 0x01:
            return 256
        if address == 0x02:
            return CHIP_ID
        if address == 0x04:
            return self.perf_pixels & MASK32
        return 0

    def irq(self):
        return bool(self.status & (STATUS_IRQ | ERR_OVERFLOW | ERR_BAD_PACKET | ERR_WRAP | ERR_RLE | ERR_UNDERFLOW))

    # display list

    def run(self, words):
        """Feeds display-list words; a packet cut at the end waits for the rest."""
        self.pending.extend(word & MASK32 for word in words)
        while self.pending:
            length = self.packet_length(self.pending)
            if length is None or length > len(self.pending):
                return
            packet, self.pending = self.pending[:length], self.pending[length:]
            self.execute(packet)

    @staticmethod
    def packet_length(words):
        header = words[0]
        opcode = header >> 24
        if opcode == OP_REG:
            return 1 + ((header >> 16) & 0xFF)
        if opcode == OP_TEX_SETUP:
            return 4
        if opcode == OP_CLUT_LOAD:
            return 1 + ((header >> 8) & 0x1FF)
        if opcode == OP_MEM_WRITE:
            return 2 + (header & 0xFFFF)
        return 1

    def execute(self, packet):
        header = packet[0]
        opcode = header >> 24
        if opcode == OP_NOP:
            return
        if opcode == OP_REG:
            first = header & 0xFF
            for offset, value in enumerate(packet[1:]):
                self.write_register((first + offset) & 0xFF, value)
        elif opcode == OP_DRAW:
            self.draw()
        elif opcode == OP_TEX_SETUP:
            self.texture = {"base": packet[1], "format": packet[2], "size": packet[3]}
        elif opcode == OP_CLUT_LOAD:
            first = header & 0xFF
            for offset, value in enumerate(packet[1:]):
                self.clut[(first + offset) & 0xFF] = value
        elif opcode == OP_FLUSH:
            self.dirty.clear()
        elif opcode == OP_MEM_WRITE:
            self.dirty.clear()
            address = packet[1] & 0xFFFFFF
            if address & 3:
                raise ModelError(f"MEM_WRITE address {address:#x} is not a multiple of 4")
            for offset, value in enumerate(packet[2:]):
                self.write_bytes(address + 4 * offset, value.to_bytes(4, "little"))
            end = address + 4 * (len(packet) - 2)
            self.unknown -= set(range(-(-address // LINE_BYTES), end // LINE_BYTES))
        elif opcode == OP_IRQ:
            self.status |= STATUS_IRQ
        else:
            self.status |= ERR_BAD_PACKET

    def write_register(self, address, value):
        if address >= 0x50:
            return
        if H_ACTIVE <= address <= PANEL_CTRL:
            self.panel[address] = value
        else:
            self.shadow[address] = value

    def reg(self, address):
        return self.shadow.get(address, 0)

    # memory

    def write_bytes(self, address, data):
        for offset, byte in enumerate(data):
            self.memory[(address + offset) & 0xFFFFFF] = byte

    def read_bytes(self, address, count):
        return bytes(self.memory[(address + offset) & 0xFFFFFF] for offset in range(count))

    def read_clean(self, address, count, what):
        for line in {((address + offset) & 0xFFFFFF) // LINE_BYTES for offset in range(count)}:
            if line in self.dirty:
                raise ModelError(f"{what} reads {line * LINE_BYTES:#08x}, written since the last FLUSH")
            if line in self.unknown:
                raise ModelError(f"{what} reads {line * LINE_BYTES:#08x}, left unknown by a reset")
        return self.read_bytes(address, count)

    # raster

    def distances(self, width, height):
        """d[i][j][k] for every implemented limiter, by the recurrences of the specification."""
        ctrl = self.reg(RASTER_CTRL)
        quad = (ctrl >> 16) & 0xF
        result = {}
        for index in range(self.num_limiters):
            start = self.reg(LIM_START + 4 * index)
            xadd = self.reg(LIM_XADD + 4 * index)
            yadd = self.reg(LIM_YADD + 4 * index)
            pair = index // 2
            if index % 2 == 0 and quad >> pair & 1 and index + 1 < self.num_limiters:
                continue
            result[index] = [[(start + k * xadd + j * yadd) & MASK32 for k in range(width)] for j in range(height)]
        for pair in range(self.num_limiters // 2):
            if not quad >> pair & 1:
                continue
            a, b = 2 * pair, 2 * pair + 1
            row_start = self.reg(LIM_START + 4 * a)
            row_step = self.reg(LIM_YADD + 4 * a)
            step2 = self.reg(LIM_YADD2 + 4 * a)
            rows = []
            for j in range(height):
                row = []
                value = row_start
                for k in range(width):
                    row.append(value)
                    value = (value + result[b][j][k]) & MASK32
                rows.append(row)
                row_start = (row_start + row_step) & MASK32
                row_step = (row_step + step2) & MASK32
            result[a] = rows
        return result

    def coverage_map(self, width, height):
        ctrl = self.reg(RASTER_CTRL)
        enable = ctrl & 0xFF
        invert = (ctrl >> 8) & 0xFF
        quad = (ctrl >> 16) & 0xF
        union = (ctrl >> 20) & 0xF
        threshold = bool(ctrl >> 24 & 1)
        band = bool(ctrl >> 25 & 1)
        band_half = signed32(self.reg(BAND_HALF))
        limiters = [i for i in range(self.num_limiters) if enable >> i & 1]
        limiters = [i for i in limiters if not (i % 2 == 1 and quad >> (i // 2) & 1)]
        groups = []
        for i in limiters:
            pair = i // 2
            partner = i ^ 1
            paired = union >> pair & 1 and partner in limiters and not quad >> pair & 1
            if paired and i % 2 == 1:
                continue
            groups.append((i, partner) if paired else (i,))
        distance = self.distances(width, height) if groups else {}
        coverage = []
        for j in range(height):
            row = []
            for k in range(width):
                if not groups:
                    row.append(255)
                    continue
                terms = []
                for group in groups:
                    values = []
                    for i in group:
                        d = signed32(distance[i][j][k])
                        values.append(-d if invert >> i & 1 else d)
                    terms.append(max(values))
                total = min(terms)
                if band:
                    total = band_half - abs(total)
                if threshold:
                    row.append(255 if total > 0 else 0)
                else:
                    t = total + 0x8000
                    row.append(0 if t <= 0 else 255 if t >= 0x10000 else (t >> 8) & 0xFF)
            coverage.append(row)
        return coverage

    # texture

    def texture_setup(self):
        """Checks the descriptor as the setup item passes; returns (fetch, wrap) or None for texel 0."""
        base = self.texture["base"] & 0xFFFFFF
        word = self.texture["format"]
        size = self.texture["size"]
        stride = word & 0xFFFF
        fmt = (word >> 16) & 0xF
        rle = bool(word >> 20 & 1)
        wrap = (bool(word >> 21 & 1), bool(word >> 22 & 1))
        width = (size & 0x3FF) + 1
        height = ((size >> 16) & 0x3FF) + 1
        if fmt not in TEXEL_BYTES:
            raise ModelError(f"texture format {fmt} is not defined")
        if wrap[0] and not is_power_of_two(width) or wrap[1] and not is_power_of_two(height):
            self.status |= ERR_WRAP
        bilinear = bool(self.reg(PIXEL_CTRL) >> 1 & 1)
        if rle:
            steps = [self.reg(TEX_DUDX), self.reg(TEX_DVDX), self.reg(TEX_DUDY), self.reg(TEX_DVDY)]
            if bilinear or steps != [0x10000, 0, 0, 0x10000]:
                self.status |= ERR_RLE
                return None
        return {"base": base, "stride": stride, "format": fmt, "rle": rle, "wrap": wrap,
                "width": width, "height": height, "decoded": None}

    def decode_rle(self, texture):
        size = TEXEL_BYTES[texture["format"]]
        count = texture["width"] * texture["height"]
        texels = []
        address = texture["base"]
        while len(texels) < count:
            header = self.read_clean(address, 1, "the RLE decoder")[0]
            address += 1
            repeat = (header & 0x7F) + 1
            if header & 0x80:
                value = int.from_bytes(self.read_clean(address, size, "the RLE decoder"), "little")
                address += size
                texels.extend([value] * repeat)
            else:
                for _ in range(repeat):
                    texels.append(int.from_bytes(self.read_clean(address, size, "the RLE decoder"), "little"))
                    address += size
        return texels[:count]

    def raw_texel(self, texture, tu, tv):
        size = TEXEL_BYTES[texture["format"]]
        if texture["rle"]:
            if texture["decoded"] is None:
                texture["decoded"] = self.decode_rle(texture)
            return texture["decoded"][tv * texture["width"] + tu]
        address = texture["base"] + tv * texture["stride"] + tu * size
        return int.from_bytes(self.read_clean(address, size, "the texture unit"), "little")

    def clut_entry(self, index):
        value = self.clut[index]
        if value is None:
            raise ModelError(f"CLUT entry {index} is used before it was loaded")
        return value

    def expand(self, fmt, raw):
        if fmt == FORMAT_ARGB8888:
            return raw
        if fmt == FORMAT_RGB565:
            return rgb565_to_argb(raw)
        if fmt == FORMAT_ARGB4444:
            return argb4444_to_argb(raw)
        if fmt == FORMAT_ARGB1555:
            return argb1555_to_argb(raw)
        if fmt == FORMAT_A8:
            return (raw << 24) | (self.reg(CONST_COLOR) & 0xFFFFFF)
        if fmt == FORMAT_I8:
            return self.clut_entry(raw)
        alpha = raw >> 4
        return (((alpha << 4) | alpha) << 24) | (self.clut_entry(raw & 0xF) & 0xFFFFFF)

    def texel(self, texture, tu, tv):
        tu = self.address_texel(tu, texture["width"], texture["wrap"][0])
        tv = self.address_texel(tv, texture["height"], texture["wrap"][1])
        value = self.expand(texture["format"], self.raw_texel(texture, tu, tv))
        if self.reg(PIXEL_CTRL) >> 2 & 1 and value & 0xFFFFFF == self.reg(COLOR_KEY) & 0xFFFFFF:
            value = 0
        return value

    @staticmethod
    def address_texel(t, size, wrap):
        if wrap and is_power_of_two(size):
            return t & (size - 1)
        return min(max(t, 0), size - 1)

    def sample(self, texture, u, v):
        if not self.reg(PIXEL_CTRL) >> 1 & 1:
            return self.texel(texture, signed32(u) >> 16, signed32(v) >> 16)
        us = signed32(u - 0x8000)
        vs = signed32(v - 0x8000)
        tu0, fu = us >> 16, (us >> 8) & 0xFF
        tv0, fv = vs >> 16, (vs >> 8) & 0xFF
        t00 = channels(self.texel(texture, tu0, tv0))
        t10 = channels(self.texel(texture, tu0 + 1, tv0))
        t01 = channels(self.texel(texture, tu0, tv0 + 1))
        t11 = channels(self.texel(texture, tu0 + 1, tv0 + 1))
        out = []
        for c in range(4):
            h0 = lerp(t00[c], t10[c], fu)
            h1 = lerp(t01[c], t11[c], fu)
            out.append(lerp(h0, h1, fv))
        return pack(*out)

    # blend

    def draw(self):
        origin = self.reg(BOX_ORIGIN)
        size = self.reg(BOX_SIZE)
        x0, y0 = origin & 0x7FF, (origin >> 16) & 0x7FF
        width, height = (size & 0x7FF) + 1, ((size >> 16) & 0x7FF) + 1
        coverage = self.coverage_map(width, height)

        pixel_ctrl = self.reg(PIXEL_CTRL)
        textured = bool(pixel_ctrl & 1)
        texture = self.texture_setup() if textured else None
        u0, v0 = self.reg(TEX_U0), self.reg(TEX_V0)
        dudx, dvdx = self.reg(TEX_DUDX), self.reg(TEX_DVDX)
        dudy, dvdy = self.reg(TEX_DUDY), self.reg(TEX_DVDY)

        factors = [(pixel_ctrl >> shift) & 7 for shift in (4, 8, 12, 16)]
        const_color = self.reg(CONST_COLOR)
        const_alpha = self.reg(CONST_ALPHA) & 0xFF
        fb_base = self.reg(FB_BASE) & 0xFFFFFF
        fb_format = self.reg(FB_FORMAT)
        stride = fb_format & 0xFFFF
        argb = bool(fb_format >> 16 & 1)
        bpp = 4 if argb else 2

        for j in range(height):
            for k in range(width):
                cov = coverage[j][k]
                if cov == 0:
                    continue
                if not textured:
                    texel = const_color
                elif texture is None:
                    texel = 0
                else:
                    u = (u0 + k * dudx + j * dudy) & MASK32
                    v = (v0 + k * dvdx + j * dvdy) & MASK32
                    texel = self.sample(texture, u, v)
                x, y = (x0 + k) & 0x7FF, (y0 + j) & 0x7FF
                address = (fb_base + y * stride + x * bpp) & 0xFFFFFF
                if address // LINE_BYTES in self.unknown:
                    raise ModelError(f"a pixel at {address:#08x} blends over bytes left unknown by a reset")
                old = int.from_bytes(self.read_bytes(address, bpp), "little")
                destination = old if argb else rgb565_to_argb(old)
                result = self.blend(texel, cov, destination, factors, const_alpha)
                new = result if argb else argb_to_rgb565(result)
                self.write_bytes(address, new.to_bytes(bpp, "little"))
                for offset in (0, bpp - 1):
                    self.dirty.add(((address + offset) & 0xFFFFFF) // LINE_BYTES)
                self.perf_pixels += 1

    @staticmethod
    def blend(texel, coverage, destination, factors, const_alpha):
        ta, tr, tg, tb = channels(texel)
        da, dr, dg, db = channels(destination)
        source_alpha = mul8(mul8(ta, coverage), const_alpha)

        def factor(code):
            return [0, 255, source_alpha, 255 - source_alpha, da, 255 - da, const_alpha, 255 - const_alpha][code]

        color_src, color_dst, alpha_src, alpha_dst = (factor(code) for code in factors)
        out = [sat8(mul8(source_alpha, alpha_src) + mul8(da, alpha_dst))]
        for source, dest in ((tr, dr), (tg, dg), (tb, db)):
            out.append(sat8(mul8(source, color_src) + mul8(dest, color_dst)))
        return pack(*out)

    # scanout

    def frame(self, lines=None):
        """The active area that scanout shows from the PSRAM image, as rows of RGB565 values."""
        base = self.panel[SCAN_BASE] & 0xFFFFFF
        stride = self.panel[SCAN_STRIDE] & 0xFFFF
        width = self.panel[H_ACTIVE] & 0xFFF
        height = self.panel[V_ACTIVE] & 0xFFF
        if lines:
            height = min(height, lines)
        rows = []
        for line in range(height):
            data = self.read_clean(base + line * stride, 2 * width, "scanout")
            rows.append([int.from_bytes(data[2 * x:2 * x + 2], "little") for x in range(width)])
        return rows


def run(words, memory=None, num_limiters=6):
    """Executes a display list on a PSRAM image; returns the final image and the frame that scanout then shows."""
    chip = Chip(bytearray(memory) if memory is not None else None, num_limiters)
    chip.run(words)
    if chip.pending:
        raise ModelError("the display list ends inside a packet")
    chip.dirty.clear()
    return chip.memory, chip.frame()


def self_check():
    """Known answers worked by hand from the specification."""
    failures = []

    def expect(name, seen, wanted):
        if seen != wanted:
            failures.append(f"{name}: {seen!r}, expected {wanted!r}")

    expect("mul8 full", mul8(200, 255), 200)
    expect("mul8 zero", mul8(200, 0), 0)
    expect("mul8 half", mul8(255, 127), 127)
    expect("lerp ends", (lerp(10, 250, 0), lerp(10, 250, 255)), (10, 249))
    expect("lerp middle", lerp(0, 255, 128), 128)
    expect("rgb565 white", rgb565_to_argb(0xFFFF), 0xFFFFFFFF)
    expect("rgb565 red", rgb565_to_argb(0xF800), 0xFFFF0000)
    expect("rgb565 low bits", rgb565_to_argb(0x0821), 0xFF080408)
    expect("argb4444", argb4444_to_argb(0x8F3C), 0x88FF33CC)
    expect("argb1555", argb1555_to_argb(0x7C00), 0x00FF0000)
    expect("store 565", argb_to_rgb565(0xFF123456), 0x11AA)

    # one red pixel over black: As = mul8(mul8(255, 255), 128) = 128, out.r = mul8(255, 128) = 128
    chip = Chip()
    chip.run([0x01040000 | BOX_ORIGIN, 0x00030000, 0, 0, 0])
    chip.run([0x01060000 | PIXEL_CTRL, 0x1320, 0xFFFF0000, 128, 0, 0x1000, 1600])
    chip.run([0x02000000, 0x05000000])
    pixel = int.from_bytes(chip.memory[0x1000 + 3 * 1600:0x1000 + 3 * 1600 + 2], "little")
    expect("blend 565", pixel, 0x8000)
    expect("perf pixels", chip.perf_pixels, 1)

    # limiter: d = x - 1.25 over a 4-pixel row, clamped after the half-pixel offset
    chip = Chip()
    chip.run([0x01030000 | BOX_SIZE, 3, 0x01, 0])
    chip.run([0x01030000 | LIM_START, (-0x14000) & MASK32, 0x10000, 0])
    expect("limiter clamp", chip.coverage_map(4, 1), [[0, 64, 255, 255]])

    # quadratic pair: x*x - 4 with d_b = 2x + 1, so d_a(k) = k*k - 4 at threshold
    chip = Chip()
    chip.run([0x01030000 | BOX_SIZE, 4, 0x01010003, 0])
    chip.run([0x01080000 | LIM_START, (-4 << 16) & MASK32, 0, 0, 0, 1 << 16, 2 << 16, 0, 0])
    expect("quad pair", chip.coverage_map(5, 1), [[0, 0, 0, 255, 255]])

    # RLE: run of 3 copies of 0x12, raw 2 texels 0x34 0x56, as A8
    chip = Chip()
    chip.memory[0x100:0x106] = bytes([0x82, 0x12, 0x01, 0x34, 0x56, 0x00])
    texture = {"base": 0x100, "stride": 0, "format": FORMAT_A8, "rle": True, "wrap": (False, False),
               "width": 5, "height": 1, "decoded": None}
    expect("rle", chip.decode_rle(texture), [0x12, 0x12, 0x12, 0x34, 0x56])

    for failure in failures:
        print(f"model check failed: {failure}")
    return not failures


if __name__ == "__main__":
    ok = self_check()
    print("model self-check " + ("passed" if ok else "FAILED"))
    sys.exit(0 if ok else 1)
