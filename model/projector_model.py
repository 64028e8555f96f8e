# Truro-PRJ reference model

from collections import Counter
from dataclasses import dataclass, field

VOXELS_PER_CYCLE = 2
if VOXELS_PER_CYCLE not in (1, 2):
    raise ValueError("VOXELS_PER_CYCLE must be 1 or 2 to meet the pass bound")
LANES = 4
PLANES = 16
GROUPS = PLANES // VOXELS_PER_CYCLE
TILE = 32
COLUMNS = TILE * TILE
ROWS = 16
CHANNELS = 128
WINDOW_BEATS = ROWS * CHANNELS // 4
SLOTS = 16
FIELDS = 8

SUM_MAX = (1 << 32) - 1
CLIP_MAX = 0xFFFF
COEFFICIENT_MAX = (1 << 20) - 1
SPAN_LIMIT = 1 << 17
SEED = [(1 << 40) // ((1 << 23) + (2 * i + 1) * (1 << 16)) for i in range(64)]

# Packet types
PACKET_REGISTER_WRITE = 0x01
PACKET_REGISTER_READ = 0x02
PACKET_GEOMETRY = 0x03
PACKET_PLANE_LOAD = 0x04
PACKET_PASS = 0x05
PACKET_WINDOW = 0x81
PACKET_REPLY = 0x82
PACKET_TRAILER = 0x8F
PACKET_LENGTH = {
    PACKET_REGISTER_WRITE: 0,
    PACKET_REGISTER_READ: 0,
    PACKET_GEOMETRY: 2,
    PACKET_PLANE_LOAD: 128,
    PACKET_PASS: 0,
}

# Register addresses
REGISTER_ID = 0x0000
REGISTER_STATUS = 0x0004
REGISTER_BAD_PACKETS = 0x0008
REGISTER_PASS_CYCLES = 0x000C
REGISTER_PASS_MAX = 0x0010
REGISTER_PASS_COUNT = 0x0014
REGISTER_CONTROL = 0x0018
REGISTER_SLOTS = 0x001C
REGISTER_ZLIMIT = 0x0020
REGISTER_CLIP = 0x0030
REGISTER_GEOMETRY = 0x0100
ID_VALUE = 0x50524A31

# Lane configuration addresses
LANE_TILE_X0 = 8
LANE_TILE_Y0 = 9
LANE_BASE_PLANE = 10


class ModelError(Exception):
    """Stimulus that the specification does not allow."""


class Deadlock(ModelError):
    """Stimulus that stalls the projector for good."""


class Ambiguous(ModelError):
    """Stimulus whose outcome depends on timing."""


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# Geometry fields
@dataclass(frozen=True)
class Geometry:
    cos: int
    sin: int
    sod: int
    ku: int
    kv: int
    uc: int
    vc: int
    zs: int

    @classmethod
    def from_fields(cls, fields):
        return cls(
            cos=signed(fields[0], 16),
            sin=signed(fields[1], 16),
            sod=fields[2] & 0xFFFFFF,
            ku=fields[3] & 0xFFFFFF,
            kv=fields[4] & 0xFFFFFF,
            uc=signed(fields[5], 24),
            vc=signed(fields[6], 24),
            zs=signed(fields[7], 24),
        )


@dataclass(frozen=True)
class Column:
    error: bool
    d: int = 0
    t: int = 0
    a: int = 0
    b: int = 0
    u: int = 0


def reciprocal(d):
    n = d.bit_length() - 1
    m = d << (23 - n)
    y0 = SEED[(m >> 17) & 63]
    p = (m * y0) >> 23
    y1 = (y0 * ((1 << 18) - p)) >> 17
    return y1, n


def project_column(geometry, x_world, y_world):
    if abs(x_world) >= 2048 or abs(y_world) >= 2048:
        raise ModelError(f"column ({x_world}, {y_world}) outside |X|, |Y| < 2048")
    t = (x_world * geometry.cos + y_world * geometry.sin) >> 6
    s = (y_world * geometry.cos - x_world * geometry.sin) >> 6
    d = geometry.sod + s
    if d < 256 or d >= 1 << 24:
        return Column(error=True, d=d, t=t)
    y1, n = reciprocal(d)
    a = (geometry.ku * y1) >> (n + 1)
    b = (geometry.kv * y1) >> (n + 1)
    error = a > COEFFICIENT_MAX or b > COEFFICIENT_MAX
    a = min(a, COEFFICIENT_MAX)
    b = min(b, COEFFICIENT_MAX)
    u = geometry.uc + ((t * a) >> 14)
    return Column(error=error, d=d, t=t, a=a, b=b, u=u)


def plane_offset(geometry, base, plane):
    return (base + plane) * 256 - geometry.zs


def row_position(geometry, b, dz):
    return geometry.vc + ((dz * b) >> 14)


# Z-limits
@dataclass(frozen=True)
class ZLimits:
    low: int
    high: int
    empty: bool = False
    row_span: bool = False
    geometry_error: bool = False

    @classmethod
    def none(cls, row_span=False, geometry_error=False):
        return cls(low=15, high=0, empty=True, row_span=row_span, geometry_error=geometry_error)

    def contains(self, plane):
        return self.low <= plane <= self.high

    def register(self):
        return (self.low | self.high << 4 | self.empty << 8 | self.row_span << 9
                | self.geometry_error << 10)


def limit_view(geometry, x0, y0, base):
    corners = [project_column(geometry, x0 + x, y0 + y) for y in (0, TILE - 1) for x in (0, TILE - 1)]
    if any(corner.error for corner in corners):
        return ZLimits.none(geometry_error=True)
    if (VOXELS_PER_CYCLE - 1) * max(corner.b for corner in corners) >= SPAN_LIMIT:
        return ZLimits.none(row_span=True)

    # Find the planes whose corner rows reach the window
    inside = []
    for plane in range(PLANES):
        dz = plane_offset(geometry, base, plane)
        rows = [row_position(geometry, corner.b, dz) for corner in corners]
        if max(rows) >= -1024 and min(rows) < ROWS * 1024:
            inside.append(plane)
    if not inside:
        return ZLimits.none()
    return ZLimits(low=inside[0], high=inside[-1])


def bank_of(row, channel):
    return 2 * (row % 4) + channel % 2, (row >> 2) << 5 | channel >> 2, (channel >> 1) & 1


# Lane partition
class Lane:
    def __init__(self, trace=False):
        self.shadow = [0] * 11
        self.limit_low = 15
        self.limit_high = 0
        self.window = [[0] * CHANNELS for _ in range(ROWS)]
        self.state = "idle"
        self.clip = 0
        self.overflow = False
        self.geometry_error = False
        self.commits = []
        self.drops = Counter()
        self.written = 0
        self.saturated = 0
        self.weights_full = 0
        self.contributions = []
        self.trace = [] if trace else None
        self.cycle_number = 0
        self._columns = {}

    def write_config(self, address, data):
        if address < len(self.shadow):
            self.shadow[address] = data & 0xFFFFFFFF

    def set_limits(self, low, high):
        self.limit_low = low & 15
        self.limit_high = high & 15

    def voxel_cycle(self, skip, start, end, plane, x, y, voxels):
        if start:
            self._start()
        elif self.state != "pass":
            raise ModelError("voxel cycle outside a pass")
        if not skip:
            self._column(plane, x, y, voxels)
        if skip or (x == TILE - 1 and y == TILE - 1):
            self.commits.append(plane)
        if end:
            if not (skip or (x == TILE - 1 and y == TILE - 1)):
                raise ModelError("vox_end on a cycle that does not finish a group")
            self.state = "finished"

    def drain(self):
        if self.state != "finished":
            raise ModelError("drain without a finished pass")
        beats = []
        for beat in range(WINDOW_BEATS):
            row, first = divmod(beat, 32)
            value = 0
            for k in range(4):
                value |= self.window[row][4 * first + k] << (32 * k)
            beats.append(value)
        self.window = [[0] * CHANNELS for _ in range(ROWS)]
        self.state = "idle"
        return beats, self.status()

    def status(self):
        return self.clip | self.overflow << 16 | self.geometry_error << 17

    def _start(self):
        if self.state == "pass":
            raise ModelError("vox_start inside a pass")
        if self.state == "finished":
            raise ModelError("vox_start before the last window was drained")
        self.geometry = Geometry.from_fields(self.shadow[:FIELDS])
        self.x0 = signed(self.shadow[LANE_TILE_X0], 16)
        self.y0 = signed(self.shadow[LANE_TILE_Y0], 16)
        self.base = self.shadow[LANE_BASE_PLANE] & 0xFFFF
        self.limits = (self.limit_low, self.limit_high)
        self.clip = 0
        self.overflow = False
        self.geometry_error = False
        self.commits = []
        self.drops = Counter()
        self.written = 0
        self.saturated = 0
        self.weights_full = 0
        self.contributions = []
        self._columns = {}
        self.state = "pass"

    def _drop(self, count, reason):
        self.drops[reason] += count
        self.clip = min(CLIP_MAX, self.clip + count)

    def _column(self, plane, x, y, voxels):
        key = (x, y)
        column = self._columns.get(key)
        if column is None:
            column = project_column(self.geometry, self.x0 + x, self.y0 + y)
            self._columns[key] = column

        # Drop every tap of a column with a geometry error
        if column.error:
            self.geometry_error = True
            self._drop(4 * len(voxels), "geometry")
            return

        channel = column.u >> 10
        fu = column.u & 1023
        low, high = self.limits
        merged = {}
        first_row = None
        for k, voxel in enumerate(voxels):
            v = row_position(self.geometry, column.b, plane_offset(self.geometry, self.base, plane + k))
            row = v >> 10
            fv = v & 1023
            if first_row is None:
                first_row = row
            q = (fu * fv) >> 10
            taps = (
                (row, channel, 1024 - fu - fv + q),
                (row, channel + 1, fu - q),
                (row + 1, channel, fv - q),
                (row + 1, channel + 1, q),
            )
            for tap_row, tap_channel, weight in taps:
                if not low <= plane + k <= high:
                    self._drop(1, "zlimit")
                elif tap_row < 0 or tap_row >= ROWS:
                    self._drop(1, "row")
                elif tap_channel < 0 or tap_channel >= CHANNELS:
                    self._drop(1, "channel")
                elif tap_row >= first_row + 4:
                    self._drop(1, "span")
                else:
                    self.written += 1
                    if weight == 1024:
                        self.weights_full += 1
                    position = (tap_row, tap_channel)
                    merged[position] = merged.get(position, 0) + voxel * weight

        # Add one merged update a bank
        for (row, channel), contribution in merged.items():
            total = self.window[row][channel] + contribution
            if total > SUM_MAX:
                total = SUM_MAX
                self.overflow = True
                self.saturated += 1
            self.window[row][channel] = total
            self.contributions.append(contribution)
        if self.trace is not None:
            self.trace.append((self.cycle_number, [bank_of(row, channel) for (row, channel), value
                                                   in merged.items() if value]))


# Projector top level
@dataclass
class Pass:
    number: int
    x0: int
    y0: int
    base: int
    retire: int
    geometry: list
    limits: list
    skipped: list = field(default_factory=list)
    started: bool = False
    committed: int = 0
    done: bool = False
    lanes: list = field(default_factory=list)
    cycles: int = 0

    def planes(self, group):
        return [self.base + VOXELS_PER_CYCLE * group + k for k in range(VOXELS_PER_CYCLE)]

    def retires(self, plane):
        return 0 <= plane - self.base < self.retire


@dataclass
class OutputBeat:
    data: int
    last: bool
    timed: bool = False


class Projector:
    def __init__(self):
        self.reset()

    def reset(self):
        self.lanes = [Lane() for _ in range(LANES)]
        self.shadow = [[0] * FIELDS for _ in range(LANES)]
        self.slots = [None] * SLOTS
        self.planes = {}
        self.passes = []
        self.finished = []
        self.bad_packets = 0
        self.pass_count = 0
        self.pass_cycles = 0
        self.pass_max = 0
        self.zlimit = [0] * LANES
        self.clip = [0] * LANES
        self.lane_flags = 0
        self.slot_order_uncertain = False
        self.output = []
        self.events = Counter()
        self.grants = []
        self.packet_number = 0
        self.commands = 0
        self.freed_by = {}
        self._beats = []

    # Input stream
    def send(self, data, last):
        self._beats.append(data)
        if last:
            beats, self._beats = self._beats, []
            self._packet(beats)
            self.packet_number += 1

    def quiet(self):
        while any(not item.done for item in self.passes):
            self._step("the stimulus waits for quiet")
        self.passes = []

        # An empty table is the same in every timing, so later slot choices are known again
        if all(plane is None for plane in self.slots):
            self.slot_order_uncertain = False

    def finish(self):
        if self._beats:
            raise ModelError("stimulus ends inside a packet")
        self.quiet()

    # Packet decoder
    def _packet(self, beats):
        header = beats[0]
        kind = header & 0xFF
        lane = (header >> 8) & 3
        length = (header >> 16) & 0xFFFF
        arg0 = (header >> 32) & 0xFFFF
        expected = PACKET_LENGTH.get(kind)

        # Hold geometry changes while a pass waits
        held = kind in (PACKET_GEOMETRY, PACKET_PASS) or (
            kind == PACKET_REGISTER_WRITE and self._geometry_address(arg0) is not None)
        if held and self._waiting():
            self.events["held behind a waiting pass"] += 1
            while self._waiting():
                self._step(f"packet {self.packet_number} is held until the waiting pass starts")

        if expected is None:
            return self._bad("unknown type")
        if length != expected:
            return self._bad("wrong length")
        if kind == PACKET_PLANE_LOAD:
            return self._plane_load(arg0, beats)
        if len(beats) != expected + 1:
            return self._bad("early tlast" if len(beats) < expected + 1 else "late tlast")
        if kind == PACKET_REGISTER_WRITE:
            self._register_write(arg0, header >> 96)
        elif kind == PACKET_REGISTER_READ:
            self._register_read(arg0)
        elif kind == PACKET_GEOMETRY:
            for f in range(FIELDS):
                self.shadow[lane][f] = (beats[1 + f // 4] >> (32 * (f % 4))) & 0xFFFFFFFF
        else:
            self._pass_command(header)

    def _bad(self, reason):
        self.events[f"bad: {reason}"] += 1
        self.bad_packets = min(0xFFFF, self.bad_packets + 1)

    def _plane_load(self, plane, beats):
        if plane in self.slots:
            owner = self._retiring(plane)
            if owner is not None:
                raise Ambiguous(f"load of plane {plane} meets its retirement by pass {owner.number}")
            return self._bad("duplicate plane")
        owner = self._retiring(plane)
        if owner is not None:
            raise Ambiguous(f"load of plane {plane} may finish before or after pass {owner.number} "
                            "commits its skipped group")

        # Wait for a free slot
        if None not in self.slots:
            self.events["loads waiting for a slot"] += 1
            while None not in self.slots:
                self._step(f"load of plane {plane} waits for a free slot")
        slot = self.slots.index(None)
        if self._lowest_free_slot_at_most() != slot:
            self.slot_order_uncertain = True

        if len(beats) != PACKET_LENGTH[PACKET_PLANE_LOAD] + 1:
            return self._bad("early tlast" if len(beats) < 129 else "late tlast")
        voxels = [[0] * TILE for _ in range(TILE)]
        for j, beat in enumerate(beats[1:]):
            for k in range(8):
                voxels[j // 4][8 * (j % 4) + k] = (beat >> (16 * k)) & 0xFFFF
        self.slots[slot] = plane
        self.planes[plane] = voxels
        self.grants.append((plane, slot, self.freed_by.get(slot)))
        self.events["plane loads"] += 1

    def _pass_command(self, header):
        x0 = signed(header >> 32, 16)
        y0 = signed(header >> 48, 16)
        base = (header >> 64) & 0xFFFF
        retire = min(PLANES, (header >> 80) & 0x1F)
        if base + PLANES - 1 > 0xFFFF:
            raise ModelError(f"pass base plane {base} runs past plane 65535")
        geometry = [list(fields) for fields in self.shadow]
        limits = [limit_view(Geometry.from_fields(fields), x0, y0, base) for fields in geometry]
        item = Pass(number=self.commands, x0=x0, y0=y0, base=base, retire=retire,
                    geometry=geometry, limits=limits)
        item.skipped = [not any(limit.contains(plane - base) for limit in limits for plane in item.planes(g))
                        for g in range(GROUPS)]
        self.passes.append(item)
        self.commands += 1

    # Registers
    @staticmethod
    def _geometry_address(address):
        if REGISTER_GEOMETRY <= address < REGISTER_GEOMETRY + 0x20 * LANES and address % 4 == 0:
            return (address - REGISTER_GEOMETRY) // 0x20, (address % 0x20) // 4
        return None

    def _register_write(self, address, value):
        value &= 0xFFFFFFFF
        target = self._geometry_address(address)
        if target is not None:
            lane, f = target
            self.shadow[lane][f] = value
        elif address == REGISTER_CONTROL and value & 1:
            for item in self.passes:
                if not item.done and self._may_finish(item):
                    raise Ambiguous(f"CONTROL clear meets the end of pass {item.number}")
            self.bad_packets = 0
            self.pass_max = 0
            self.pass_count = 0

    def _register_read(self, address):
        for item in self.passes:
            if item.done or self._may_finish(item):
                raise Ambiguous(f"register read at 0x{address:04x} meets the windows of pass {item.number}; "
                                "put a wait for quiet before it")
        value, timed = self._register_value(address)
        self._send_packet(PACKET_REPLY | 1 << 16 | address << 32, [value], timed=timed)

    def _register_value(self, address):
        if address == REGISTER_ID:
            return ID_VALUE, False
        if address == REGISTER_STATUS:
            idle = not any(not item.done for item in self.passes)
            running = any(item.started and not item.done for item in self.passes)
            waiting = any(not item.started for item in self.passes)
            return running | waiting << 1 | idle << 2 | self.lane_flags << 8, True
        if address == REGISTER_BAD_PACKETS:
            return self.bad_packets, False
        if address == REGISTER_PASS_CYCLES:
            return self.pass_cycles, True
        if address == REGISTER_PASS_MAX:
            return self.pass_max, True
        if address == REGISTER_PASS_COUNT:
            return self.pass_count, False
        if address == REGISTER_SLOTS:
            if self.slot_order_uncertain:
                raise Ambiguous("SLOTS read after a slot allocation that depends on timing")
            if any(not item.done for item in self.passes):
                raise Ambiguous("SLOTS read while a pass is open")
            readable = sum(1 << i for i, plane in enumerate(self.slots) if plane is not None)
            return readable | (~readable & 0xFFFF) << 16, False
        if REGISTER_ZLIMIT <= address < REGISTER_ZLIMIT + 4 * LANES and address % 4 == 0:
            if any(not item.started and self._reach(item) > 0 for item in self.passes):
                raise Ambiguous("ZLIMIT read while a waiting pass may start")
            return self.zlimit[(address - REGISTER_ZLIMIT) // 4], False
        if REGISTER_CLIP <= address < REGISTER_CLIP + 4 * LANES and address % 4 == 0:
            return self.clip[(address - REGISTER_CLIP) // 4], False
        target = self._geometry_address(address)
        if target is not None:
            lane, f = target
            return self.shadow[lane][f], False
        return 0, False

    # Slab buffer and passes
    def _waiting(self):
        return any(not item.started for item in self.passes)

    def _retiring(self, plane):
        for item in self.passes:
            if item.done or not item.retires(plane):
                continue
            group = (plane - item.base) // VOXELS_PER_CYCLE
            if group >= item.committed and self._reach(item) > group:
                return item
        return None

    def _may_finish(self, item):
        return self._reach(item) >= GROUPS

    def _reach(self, target):
        """Groups of a pass that could have committed by now, the stream aside."""
        table = {plane for plane in self.slots if plane is not None}
        for item in self.passes:
            if item.done:
                continue
            started = item.started
            committed = item.committed
            if not started:
                if not self._ready(item, 0, table):
                    return target.committed
                started = True
            while committed < GROUPS and self._ready(item, committed, table):
                for plane in item.planes(committed):
                    if item.retires(plane):
                        table.discard(plane)
                committed += 1
            if item is target:
                return committed
            if committed < GROUPS:
                return target.committed
        return GROUPS

    def _lowest_free_slot_at_most(self):
        table = {plane for plane in self.slots if plane is not None}
        freed = set()
        for item in self.passes:
            if item.done:
                continue
            reach = self._reach(item)
            for group in range(item.committed, reach):
                freed.update(plane for plane in item.planes(group) if item.retires(plane) and plane in table)
            if reach < GROUPS:
                break
        free = [i for i, plane in enumerate(self.slots) if plane is None or plane in freed]
        return free[0]

    def _ready(self, item, group, table):
        if group >= GROUPS:
            return True
        if item.skipped[group]:
            return all(plane in table for plane in item.planes(group) if item.retires(plane))
        return all(plane in table for plane in item.planes(group))

    def _step(self, reason):
        item = next((entry for entry in self.passes if not entry.done), None)
        if item is None:
            raise Deadlock(f"{reason}, but no pass is open")
        table = {plane for plane in self.slots if plane is not None}
        if not item.started:
            group = 0
            if not self._ready(item, group, table):
                missing = [plane for plane in item.planes(group) if plane not in table]
                raise Deadlock(f"{reason}, but pass {item.number} cannot start without planes {missing}")
            self._begin(item)
            return
        group = item.committed
        if not self._ready(item, group, table):
            missing = [plane for plane in item.planes(group) if plane not in table]
            raise Deadlock(f"{reason}, but pass {item.number} stalls on planes {missing}")
        self._run_group(item, group)

    def _begin(self, item):
        if item.geometry != self.shadow:
            raise ModelError(f"shadow geometry changed while pass {item.number} waited")
        for i, lane in enumerate(self.lanes):
            for f in range(FIELDS):
                lane.write_config(f, item.geometry[i][f])
            lane.write_config(LANE_TILE_X0, item.x0 & 0xFFFF)
            lane.write_config(LANE_TILE_Y0, item.y0 & 0xFFFF)
            lane.write_config(LANE_BASE_PLANE, item.base)
            lane.set_limits(item.limits[i].low, item.limits[i].high)
        self.zlimit = [limits.register() for limits in item.limits]
        item.started = True
        self.events["passes started"] += 1

    def _run_group(self, item, group):
        first = group == 0
        last = group == GROUPS - 1
        plane = VOXELS_PER_CYCLE * group
        if item.skipped[group]:
            for lane in self.lanes:
                lane.voxel_cycle(True, first, last, plane, 0, 0, ())
            item.cycles += 1
            self.events["skipped groups"] += 1
        else:
            data = [self.planes[number] for number in item.planes(group)]
            for y in range(TILE):
                for x in range(TILE):
                    voxels = [planes[y][x] for planes in data]
                    start = first and x == 0 and y == 0
                    end = last and x == TILE - 1 and y == TILE - 1
                    for lane in self.lanes:
                        lane.voxel_cycle(False, start, end, plane, x, y, voxels)
            item.cycles += COLUMNS
            self.events["read groups"] += 1
        item.committed += 1

        # Free the retired planes of the group
        for number in item.planes(group):
            if item.retires(number) and number in self.slots:
                slot = self.slots.index(number)
                self.slots[slot] = None
                del self.planes[number]
                self.freed_by[slot] = (item.number, group, item.skipped[group])
                self.events["slots freed"] += 1
        if item.committed == GROUPS:
            self._end(item)

    def _end(self, item):
        item.done = True
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.pass_cycles = item.cycles
        self.pass_max = max(self.pass_max, item.cycles)
        flags = [0, 0, 0]
        for i, lane in enumerate(self.lanes):
            limits = item.limits[i]
            record = {
                "limits": limits,
                "clip": lane.clip,
                "overflow": lane.overflow,
                "geometry_error": lane.geometry_error or limits.geometry_error,
                "drops": Counter(lane.drops),
                "written": lane.written,
            }
            beats, _ = lane.drain()
            record["window"] = beats
            item.lanes.append(record)
            self.clip[i] = lane.clip
            flags[0] |= lane.overflow << i
            flags[1] |= record["geometry_error"] << i
            flags[2] |= limits.row_span << i
            header = (PACKET_WINDOW | i << 8 | WINDOW_BEATS << 16 | self.pass_count << 32 | lane.clip << 48
                      | lane.overflow << 64 | record["geometry_error"] << 65 | limits.row_span << 66
                      | limits.low << 68 | limits.high << 72)
            self._send_packet(header, beats)
        self.lane_flags = flags[0] | flags[1] << 4 | flags[2] << 8
        self.finished.append(item)

    # Output packets
    def _send_packet(self, header, beats, timed=False):
        self.output.append(OutputBeat(header, False))
        for beat in beats:
            self.output.append(OutputBeat(beat, False, timed))
        self.output.append(OutputBeat(PACKET_TRAILER | 1 << 8 | len(beats) << 16, True))
