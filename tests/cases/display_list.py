"""Packet builders and the writer of a bench run's files."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "model"))

import g2d_model as model  # noqa: E402

MASK32 = 0xFFFFFFFF

ZERO, ONE, SRC_ALPHA, INV_SRC_ALPHA, DST_ALPHA, INV_DST_ALPHA, CONST_ALPHA, INV_CONST_ALPHA = range(8)

# script operations understood by the testbench
OP_END = 0x00
OP_SEND = 0x01
OP_IDLE = 0x02
OP_CLEAR = 0x03
OP_REGCHECK = 0x04
OP_MEMCHECK = 0x05
OP_FRAMECHECK = 0x06
OP_WAIT = 0x07
OP_NAME = 0x08
OP_PANEL = 0x09
OP_FIGURE = 0x0A
OP_IRQCHECK = 0x0B
OP_WATCHDOG = 0x0C
OP_WAIT_IRQ = 0x0D
OP_FRAMECOUNT = 0x0E
OP_RESET = 0x10
OP_TRST = 0x12
OP_TAP_BACKGROUND = 0x13
OP_SPI_PARTIAL = 0x15
OP_READ_ABORT = 0x16
OP_SEND_EARLY = 0x17
OP_TAP_IDCODE = 0x18
OP_TAP_BYPASS = 0x19
OP_TAP_MBIST = 0x1A
OP_TAP_IDCODE_ACROSS_RESET = 0x1B
OP_TAP_SCAN = 0x1C
OP_WAIT_RESET = 0x1D
OP_SEND_ONCE = 0x1E
OP_SPI_COMMAND = 0x1F
OP_TAP_PAUSE = 0x20
OP_RESET_IN_WRITE = 0x25
OP_MACRO_MARK = 0x26
OP_MACRO_CHECK = 0x27
OP_TAP_MBIST_STATUS = 0x28

BACKGROUND = 1 << 31

FIGURE_HIT = 0
FIGURE_FULLSCREEN = 1


# packets

def fixed(value):
    return int(round(value * 65536)) & MASK32


def reg(first, *values):
    assert 1 <= len(values) <= 255
    return [0x01000000 | len(values) << 16 | first, *[value & MASK32 for value in values]]


def draw():
    return [0x02000000]


def tex_format(stride, fmt, rle=False, wrap_u=False, wrap_v=False):
    return stride | fmt << 16 | rle << 20 | wrap_u << 21 | wrap_v << 22


def tex_size(width, height):
    return (width - 1) | (height - 1) << 16


def tex_setup(base, format_word, size_word):
    return [0x03000000, base, format_word, size_word]


def clut_load(first, entries):
    assert 1 <= len(entries) <= 256
    return [0x04000000 | (len(entries) & 0x1FF) << 8 | first, *entries]


def flush():
    return [0x05000000]


def mem_write(address, words):
    assert 1 <= len(words) <= 65535 and address % 4 == 0
    return [0x06000000 | len(words), address, *words]


def irq():
    return [0x07000000]


def nop():
    return [0x00000000]


def box(x, y, width, height):
    return reg(model.BOX_ORIGIN, x | y << 16, (width - 1) | (height - 1) << 16)


def raster_ctrl(enable=0, invert=0, quad=0, union=0, threshold=False, band=False):
    return enable | invert << 8 | quad << 16 | union << 20 | threshold << 24 | band << 25


def limiter(index, start, xadd, yadd, yadd2=0):
    return reg(model.LIM_START + 4 * index, fixed(start), fixed(xadd), fixed(yadd), fixed(yadd2))


def edge(index, x0, y0, ax, ay, c):
    """Linear limiter a*x + b*y + c in pixels, started at the box origin."""
    return limiter(index, ax * x0 + ay * y0 + c, ax, ay)


def half_plane(x1, y1, x2, y2, inside_x, inside_y, scale=1.0):
    """(a, b, c) of a*x + b*y + c, the distance from the line through two points, positive towards inside."""
    dx, dy = x2 - x1, y2 - y1
    length = (dx * dx + dy * dy) ** 0.5 / scale
    a, b = dy / length, -dx / length
    c = -(a * x1 + b * y1)
    if a * inside_x + b * inside_y + c < 0:
        a, b, c = -a, -b, -c
    return a, b, c


def circle(first, cx, cy, radius):
    """Quadratic pair from limiter first: (r*r - dx*dx - dy*dy) / 2r, about the distance from the circle, in box coordinates."""
    scale = 2.0 * radius
    return (limiter(first, (radius * radius - cx * cx - cy * cy) / scale, 0.0, (2 * cy - 1) / scale, -2.0 / scale)
            + limiter(first + 1, (2 * cx - 1) / scale, -2.0 / scale, 0.0))


def pixel_ctrl(texture=False, bilinear=False, key=False, color=(ONE, ZERO), alpha=(ONE, ZERO)):
    return texture | bilinear << 1 | key << 2 | color[0] << 4 | color[1] << 8 | alpha[0] << 12 | alpha[1] << 16


def surface(base, stride, argb=False):
    return reg(model.FB_BASE, base, stride | argb << 16)


def mapping(u0, v0, dudx=1.0, dvdx=0.0, dudy=0.0, dvdy=1.0):
    return reg(model.TEX_U0, *(fixed(value) for value in (u0, v0, dudx, dvdx, dudy, dvdy)))


def panel_registers(h_active=800, h_front=40, h_sync=48, h_back=40, v_active=480, v_front=13, v_sync=3, v_back=29,
                    scan_base=0, scan_stride=1600, enable=True, hsync_high=False, vsync_high=False):
    return reg(model.H_ACTIVE, h_active, h_front, h_sync, h_back, v_active, v_front, v_sync, v_back,
               scan_base, scan_stride, enable | hsync_high << 1 | vsync_high << 2)


def small_panel(scan_base, scan_stride, width=32, height=16, **options):
    """A short frame for image checks: wide horizontal blanking leaves scanout under half the PSRAM time."""
    return panel_registers(width, 8, 8, 16, height, 2, 2, 2, scan_base, scan_stride, **options)


def rgb565_bytes(pixels):
    return b"".join(pixel.to_bytes(2, "little") for pixel in pixels)


def words_of(data):
    data = bytes(data) + bytes(-len(data) % 4)
    return [int.from_bytes(data[i:i + 4], "little") for i in range(0, len(data), 4)]


def texel_bytes(values, size):
    return b"".join(value.to_bytes(size, "little") for value in values)


def rle_stream(packets, size):
    """Bytes and texels of RLE packets, each ("run", count, texel) or ("raw", [texels])."""
    data = bytearray()
    texels = []
    for packet in packets:
        if packet[0] == "run":
            _, count, value = packet
            data += bytes([0x80 | (count - 1)]) + value.to_bytes(size, "little")
            texels += [value] * count
        else:
            values = packet[1]
            data += bytes([len(values) - 1]) + texel_bytes(values, size)
            texels += values
    return bytes(data), texels


def text_words(text):
    data = text.encode() + bytes(-len(text) % 4)
    return [int.from_bytes(data[i:i + 4], "big") for i in range(0, len(data), 4)]


class Case:
    """One bench run: the host script, the PSRAM preload and the expected results."""

    def __init__(self, name, num_limiters=4):
        self.name = name
        self.chip = model.Chip(num_limiters=num_limiters)
        self.script = []
        self.preloads = []
        self.memory_blocks = []
        self.frames = []

    # preload and display list

    def preload(self, address, data):
        assert address % 2 == 0 and len(data) % 2 == 0
        self.preloads.append((address, bytes(data)))
        self.chip.write_bytes(address, data)

    def op(self, code, argument=0, *words):
        self.script.append(code << 24 | (argument & 0xFFFFFF))
        self.script.extend(word & MASK32 for word in words)

    def send(self, *packets, early=False):
        words = [word for packet in packets for word in packet]
        panel = any(self.touches_panel(packet) for packet in packets)
        if panel:
            self.op(OP_PANEL, 0, *[0] * 9)
        self.op(OP_SEND_EARLY if early else OP_SEND, len(words), *words)
        self.chip.run(words)
        if panel:
            self.idle()
            self.panel()

    def start_panel(self, packet, lines):
        """Enables scanout with the capture already waiting, so that the first frame is compared."""
        self.chip.run(packet)
        self.panel()
        self.check_frame(lines, background=True)
        self.op(OP_SEND, len(packet), *packet)

    @staticmethod
    def touches_panel(packet):
        if not packet or packet[0] >> 24 != 0x01:
            return False
        first = packet[0] & 0xFF
        last = first + ((packet[0] >> 16) & 0xFF) - 1
        return first <= model.PANEL_CTRL and last >= model.H_ACTIVE

    def send_once(self, *packets):
        """Words in a single WRITE transfer whatever the free space, so that the FIFO can overflow."""
        words = [word for packet in packets for word in packet]
        self.op(OP_SEND_ONCE, len(words), *words)

    def check(self, text):
        self.op(OP_NAME, len(text_words(text)), *text_words(text))

    def idle(self):
        self.op(OP_IDLE)

    def wait(self, cycles):
        self.op(OP_WAIT, cycles)

    def clear(self):
        self.op(OP_CLEAR)
        self.chip.clear()

    def check_register(self, address, mask=MASK32, value=None):
        if value is None:
            value = self.chip.read_register(address)
        self.op(OP_REGCHECK, address, mask, value & mask)

    def check_status(self, mask=0x80001F02):
        self.check_register(0x00, mask)

    def check_irq(self):
        self.op(OP_IRQCHECK, int(self.chip.irq()))

    def check_memory(self, address, count):
        start = address & ~3
        end = (address + count + 3) & ~3
        for line in range(start // model.LINE_BYTES, (end - 1) // model.LINE_BYTES + 1):
            if line in self.chip.dirty or line in self.chip.unknown:
                raise model.ModelError(f"{self.name}: memory check at {line * 32:#x} covers bytes not yet known")
        self.memory_blocks.append((start, words_of(self.chip.read_bytes(start, end - start))))
        self.op(OP_MEMCHECK, len(self.memory_blocks) - 1)

    def check_frame(self, lines=0, background=False):
        self.frames.append(self.chip.frame(lines))
        self.op(OP_FRAMECHECK, len(self.frames) - 1, lines | (BACKGROUND if background else 0))

    def panel(self):
        """The panel monitor takes the timing that the model holds; sending panel registers does this."""
        registers = [self.chip.panel[address] for address in range(model.H_ACTIVE, model.V_BACK + 1)]
        self.op(OP_PANEL, 0, *registers, self.chip.panel[model.PANEL_CTRL])

    def figure(self, kind, minimum=0):
        self.op(OP_FIGURE, kind, minimum)

    def watchdog(self, microseconds):
        self.op(OP_WATCHDOG, microseconds)

    def spi_command(self, command, nibbles):
        """A transfer with any command byte, which a chip ignores unless it is WRITE, READ or CLEAR."""
        self.op(OP_SPI_COMMAND, command, nibbles)

    def wait_irq(self):
        self.op(OP_WAIT_IRQ)

    # resets and the TAP

    def reset_core(self, delay, width=20, first_read=False):
        """rst_n pulsed in the background while the following operations run."""
        self.op(OP_RESET, delay, width | first_read << 16)

    def wait_reset(self, core=True):
        """After a background reset: for rst_n the model forgets all but the PSRAM image."""
        self.op(OP_WAIT_RESET)
        if core:
            self.chip.reset_keeping_memory()

    def frame_count(self, frames):
        self.op(OP_FRAMECOUNT, frames)

    def forget(self, address, count):
        """PSRAM bytes that traffic cut by a reset leaves unknown."""
        for line in range(address // model.LINE_BYTES, (address + count - 1) // model.LINE_BYTES + 1):
            self.chip.unknown.add(line)

    # files

    def write(self, directory, generator):
        os.makedirs(directory, exist_ok=True)
        stamp = f"// generated by tests/cases/{generator}\n"
        self.op(OP_END)

        lines = [f"{word:08x}" for word in self.script]
        self.save(directory, "script.hex", stamp, lines)

        lines = []
        for address, data in sorted(self.preloads):
            lines.append(f"@{address // 2:06x}")
            lines.extend(f"{int.from_bytes(data[i:i + 2], 'little'):04x}" for i in range(0, len(data), 2))
        self.save(directory, "preload.hex", stamp, lines)

        lines = [f"{len(self.memory_blocks):08x}"]
        for address, words in self.memory_blocks:
            lines.append(f"{address:08x}")
            lines.append(f"{len(words):08x}")
            lines.extend(f"{word:08x}" for word in words)
        self.save(directory, "memory.hex", stamp, lines)

        lines = [f"{len(self.frames):08x}"]
        for frame in self.frames:
            lines.append(f"{len(frame[0]) if frame else 0:08x}")
            lines.append(f"{len(frame):08x}")
            lines.extend(f"{pixel:08x}" for row in frame for pixel in row)
        self.save(directory, "panel.hex", stamp, lines)

    @staticmethod
    def save(directory, name, stamp, lines):
        with open(os.path.join(directory, name), "w") as file:
            file.write(stamp + "\n".join(lines) + "\n")


def main(case, generator):
    directory = sys.argv[1] if len(sys.argv) > 1 else os.path.join(HERE, case.name)
    case.write(directory, generator)
