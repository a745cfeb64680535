# Zelkova-BP bench cases

import argparse
import math
import os

import numpy as np

import zbp_model as zbp

# A case file holds 64-bit entries: a header (magic, script, pass table,
# pass count, views, time limit in us, flags, angles a partition), the
# script, four entries a pass, the views at four samples an entry, then each
# pass's expected words.
# A script entry is op [63:56], flags [55:48], a [47:32] and b [31:0].
HEADER_WORDS = 8
MAGIC = 0x5A42505F43415345

OP_END = 0
OP_WORD = 1
OP_VIEW = 2
OP_WAIT_OUT = 3
OP_WAIT_CORE = 4
OP_WAIT_VIEW = 5
OP_OFFER = 6
OP_RESET = 7
OP_HOLD = 8
OP_STATUS = 9
OP_IDCODE = 10
OP_BIST_START = 11
OP_BIST_WAIT = 12
OP_BYPASS = 13
OP_GAPS = 14
OP_OUT_READY = 15
OP_WAKE = 16
OP_TAP_CUT = 17
OP_TAP_JOIN = 18
OP_MARK = 19
OP_SCAN_RESETS = 20
OP_SCAN_WINDOW = 21

# Script entries of the power state checks
OP_ROOT_CLOSE = 40

# Core resets around a BIST start, with tck stopped after the update
OP_BIST_STRAND = 70
OP_RESET_WAIT = 71
OP_BIST_READ = 72
OP_PASS_SPAN = 73

# View resets where the parser takes a packet's last word
OP_RACE = 80
OP_RACE_CHECK = 81
OP_RACE_END = 82

# Sweep of a table write across the end of a reload
OP_SWEEP_PASS = 60
OP_SWEEP_WRITE = 61
OP_SWEEP_STATUS = 62
OP_SWEEP_CHECK = 63

RESET_CORE = 0
RESET_VIEW = 1
RESET_TAP = 2

RACE_VIEW = 0
RACE_PASS = 1
RACE_CONFIG = 2

MARK_IDLE_START = 0
MARK_IDLE_END = 1
PASS_MARK_PARTIAL = 1

VIEW_CLK_US = 0.016
CORE_CLK_US = 0.01176
BIST_US = 20500 * CORE_CLK_US
TCK_US = 0.05
LATENCY = 12
RELOAD_FILL = 56

# Scanners of the runs. The short runs use a coarse view step, so that a
# pass needs few views, and three fan angles, so that every bit of the
# geometry table takes both values. A pass of P adjacent angles holds P + F
# slots, where F is the fan's span in views, so the 16-angle workload takes a
# 48 degree fan, which fills all 64 slots (50 + 12 = 62 for 12 angles).
FINE = zbp.FanGeometry()
FINE_BOUND = zbp.FanGeometry(fan_deg=48.0)
COARSE = zbp.FanGeometry(view_step_deg=5.0)
COARSE_NARROW = zbp.FanGeometry(source_mm=620.0, fan_deg=44.0, view_step_deg=4.5)
COARSE_WIDE = zbp.FanGeometry(source_mm=480.0, fan_deg=56.0, view_step_deg=5.5)
COARSE_SHORT = zbp.FanGeometry(fan_deg=44.0, view_step_deg=5.5)


class Case:
    """One bench run: the link script, the passes it makes and their expected words."""

    def __init__(self, name, angles_each, geometry, seed_base, row_offset=254.0):
        self.name = name
        self.geometry = geometry
        self.row_offset = row_offset
        self.phantom = zbp.Phantom(geometry)
        self.model = zbp.Zbp(angles_each)
        self.angles_each = angles_each
        self.pass_angles = self.model.pass_angles
        self.script = []
        self.views = []
        self.view_numbers = {}
        self.slots = {}
        self.seed_base = seed_base
        self.waited = {}
        self.signature_mode = False
        self.workload_figures = False
        self.estimate_us = 100.0
        self.view_gap = 0
        self.constant_views = {}
        self.angle_views = {}
        self.link_words = 0

        # The parser discards up to the first tlast after the power-on reset
        self.packet(zbp.null_packet())

    # Script entries

    def op(self, code, flags=0, a=0, b=0):
        self.script.append((code << 56) | ((flags & 0xFF) << 48) | ((a & 0xFFFF) << 32) | (b & 0xFFFFFFFF))

    def link_time(self, words):
        self.link_words += words
        self.estimate_us += words * VIEW_CLK_US * (1 + self.view_gap / 50)

    def word(self, data, last):
        self.op(OP_WORD, int(last), 0, data)
        self.model.link_word(data, last)
        self.link_time(1)

    def packet(self, words):
        for index, data in enumerate(words):
            self.word(data, index == len(words) - 1)

    def view_samples(self, number):
        if number not in self.view_numbers:
            self.view_numbers[number] = len(self.views)
            if number in self.constant_views:
                self.views.append(np.full(zbp.CHANNELS, self.constant_views[number], dtype=np.int64))
            else:
                self.views.append(self.phantom.view(number))
        return self.view_numbers[number], self.views[self.view_numbers[number]]

    def view(self, number, first=0, end=257, force_last=False, drop_last=False):
        """Words first to end-1 of the VIEW packet of view number (word 0 is the header)."""
        index, samples = self.view_samples(number)
        words = zbp.view_packet(samples)
        flags = int(force_last) | int(drop_last) << 1
        self.op(OP_VIEW, flags, index, (first << 16) | end)
        commits = len(self.model.commits)
        for position in range(first, end):
            last = position == 256 and not drop_last
            if force_last and position == end - 1:
                last = True
            self.model.link_word(words[position], last)
        if len(self.model.commits) > commits:
            self.slots[number] = self.model.commits[-1]
        self.link_time(end - first)

    def rescan(self, geometry):
        """Views of another scanner from here on; the slots of the old views are forgotten."""
        self.geometry = geometry
        self.phantom = zbp.Phantom(geometry)
        self.view_numbers = {}
        self.slots = {}

    def views_range(self, first, count):
        for number in range(first, first + count):
            self.view(number)

    def config(self, address, data):
        self.packet(zbp.config_packet(address, data))

    def table(self):
        table_view, table_chan = self.geometry.table()
        for segment in range(zbp.SEGMENTS):
            self.config(zbp.ADDR_TABLE + 2 * segment, table_view[segment])
            self.config(zbp.ADDR_TABLE + 2 * segment + 1, table_chan[segment])

    def angle(self, angle, registers, vbase):
        u0, dux, duy = registers
        self.angle_views.pop(angle, None)
        self.config(4 * angle, u0)
        self.config(4 * angle + 1, dux)
        self.config(4 * angle + 2, duy)
        self.config(4 * angle + 3, vbase)

    def angles(self, first_view, spread=None):
        """Angle registers of every angle of a pass, one view apart, or within spread views.

        Row 0 of a short pass stands for row_offset of the image, so that its
        few rows cross the bag.
        """
        for angle in range(self.pass_angles):
            step = angle if spread is None else angle * spread // self.pass_angles
            number = first_view + step
            theta = number * self.geometry.view_step + (0 if spread is None else angle * 0.21)
            self.angle(angle, self.registers(theta), self.slots[number])
            self.angle_views[angle] = number

    def check_fans(self):
        """Raise unless every angle set by angles() reads the views of its own fan.

        The ring is not written during a reload, so a pass of P adjacent angles
        needs P + F held slots for a fan of F views. A pass that needs more
        reads other views in the slots past the newest, which the held check
        alone does not see.
        """
        model = self.model
        for angle, number in self.angle_views.items():
            if not model.enable >> (angle // self.angles_each) & 1:
                continue
            vbase = model.vbase[angle]
            for slot in sorted(zbp.slots_read(vbase, model.table_view, model.table_chan)):
                offset = (slot - vbase + zbp.SLOTS // 2) % zbp.SLOTS - zbp.SLOTS // 2
                _, samples = self.view_samples(number + offset)
                if model.ring[slot] is None or not np.array_equal(model.ring[slot], samples):
                    raise zbp.ModelError("%s: angle %d of view %d reads slot %d for view %d, which holds another"
                                         % (self.name, angle, number, slot, number + offset))

    def registers(self, theta, scale=1.0):
        return zbp.angle_registers(theta, scale, self.row_offset)

    def request(self, release=0, rows=None, mark=0):
        if rows is not None:
            self.config(zbp.ADDR_ROWS, rows)
        self.check_fans()
        self.packet(zbp.pass_packet(release))
        record = self.model.passes[-1]
        record.seed = self.seed_base + record.number
        record.mark = mark
        record.signature = self.signature_mode
        self.waited[record.number] = 0
        self.estimate_us += (record.angles * 512 + 40) * CORE_CLK_US
        self.estimate_us += record.words * CORE_CLK_US * 2.5
        return record

    # Waits and stream control

    def wait_out(self, record, words=None):
        words = record.words if words is None else words
        self.op(OP_WAIT_OUT, 0, record.number, words)
        self.waited[record.number] = max(self.waited[record.number], words)
        if words >= record.words and record.framing_word is not None:
            self.model.sticky[zbp.STATUS_IMG_FRAMING] = 1
        self.update_table_lock()

    def update_table_lock(self):
        # A table write waits until the last requested pass has shown its first word
        started = [number for number, words in self.waited.items() if words > 0]
        self.model.passes_started(max(started, default=-1))

    def offer(self, passes):
        self.op(OP_OFFER, 0, 0, passes)

    def wait_core(self, cycles):
        self.op(OP_WAIT_CORE, 0, 0, cycles)
        self.estimate_us += cycles * CORE_CLK_US

    def wait_view(self, cycles):
        self.op(OP_WAIT_VIEW, 0, 0, cycles)
        self.estimate_us += cycles * VIEW_CLK_US

    def gaps(self, view, image_in, image_out):
        self.view_gap = view
        self.op(OP_GAPS, 0, 0, (view << 16) | (image_in << 8) | image_out)

    def out_ready(self, ready):
        self.op(OP_OUT_READY, 0, 0, int(ready))

    def hold(self, cycles):
        self.op(OP_HOLD, 0, 0, cycles)

    def wake(self, view, image_in):
        self.op(OP_WAKE, int(view) | int(image_in) << 1)

    def mark(self, name):
        self.op(OP_MARK, 0, name)

    # Resets

    def unfinished(self):
        return [record for record in self.model.passes
                if self.waited[record.number] < record.words and not record.may_be_cut]

    def reset_core(self, delay, length):
        """Core reset after delay core cycles with the link idle, for length cycles; the script goes on."""
        self.op(OP_RESET, RESET_CORE, delay, length)
        self.core_reset_taken()

    def core_reset_taken(self):
        for record in self.unfinished():
            record.may_be_cut = True
        self.model.epoch += 1
        self.model.core_reset()
        self.update_table_lock()

    def reset_view(self, delay, length):
        self.op(OP_RESET, RESET_VIEW, delay, length)
        self.model.view_reset()

    def reset_tap(self, length):
        self.op(OP_RESET, RESET_TAP, 0, length)

    def scan_resets(self):
        """All three resets in scan mode, then again in functional mode; a NULL packet must follow."""
        self.op(OP_SCAN_RESETS)
        for record in self.unfinished():
            record.may_be_cut = True
        self.model.epoch += 1
        self.model.core_reset()
        self.model.view_reset()
        self.update_table_lock()
        self.estimate_us += 20.0

    # Test access port

    STATUS_NAMES = {
        "pass_pending": zbp.STATUS_PASS_PENDING,
        "pass_running": zbp.STATUS_PASS_RUNNING,
        "ring_full": zbp.STATUS_RING_FULL,
        "ring_empty": zbp.STATUS_RING_EMPTY,
        "clock_on": zbp.STATUS_CLOCK_ON,
        "bist_busy": zbp.STATUS_BIST_BUSY,
        "bist_done": zbp.STATUS_BIST_DONE,
        "bist_fail": zbp.STATUS_BIST_FAIL,
    }

    def status_levels(self, levels):
        return {self.STATUS_NAMES[name]: int(value) for name, value in levels.items() if name in self.STATUS_NAMES}

    def status(self, **levels):
        names = self.STATUS_NAMES
        sticky = {
            "bad_packet": zbp.STATUS_BAD_PACKET,
            "table_write_held": zbp.STATUS_TABLE_HELD,
            "bad_address": zbp.STATUS_BAD_ADDRESS,
            "img_framing": zbp.STATUS_IMG_FRAMING,
        }
        unknown = set(levels) - set(names) - set(sticky) - {"enable"}
        if unknown:
            raise zbp.ModelError("%s: no STATUS field %s" % (self.name, ", ".join(sorted(unknown))))
        for name, bit in sticky.items():
            if name in levels and self.model.sticky[bit] != levels[name]:
                raise zbp.ModelError("%s: the model has %s = %s" % (self.name, name, self.model.sticky[bit]))
        known = {names[name]: int(value) for name, value in levels.items() if name in names}
        value, mask = self.model.status(known)
        if "enable" in levels:
            mask |= 0xF000
            value |= levels["enable"] << 12
        self.op(OP_STATUS, 0, mask, value)
        self.estimate_us += 3.0

    def idcode(self):
        self.op(OP_IDCODE)
        self.estimate_us += 3.0

    def bypass(self):
        self.op(OP_BYPASS)
        self.estimate_us += 5.0

    def bist_start(self):
        self.op(OP_BIST_START)
        self.model.ring = [None] * zbp.SLOTS
        self.estimate_us += 3.0

    def bist(self, mid_pass=None, window=None, result=0x02):
        """Runs MBIST to its end; mid_pass is the pass that it cuts, if any.

        window is (core cycles after the start, tck cycles) of scan mode in
        the run, and result the MBIST register that the run must end with.
        """
        self.op(OP_BIST_START)
        if window is not None:
            self.op(OP_SCAN_WINDOW, 0, window[0], window[1])
            self.estimate_us += window[1] * TCK_US
        self.op(OP_BIST_WAIT, 0, 0, result)
        for record in self.unfinished():
            if record is not mid_pass:
                raise zbp.ModelError("BIST would cut a pass that the case does not name")
            record.undefined = True
            record.checked_words = self.waited[record.number]
        self.model.bist()
        self.estimate_us += BIST_US + 40.0

    def bist_strand(self, delay=None, length=6, tck_runs=False):
        """BIST start after which tck stops in Run-Test/Idle, unless tck_runs.

        With a delay, the core is reset for length cycles that many core
        cycles after the edge that leaves Update-DR. The script goes on at
        once, and reset_wait() waits until the reset has ended.
        """
        reset = delay is not None
        self.op(OP_BIST_STRAND, int(tck_runs), delay if reset else 0, length if reset else 0)
        self.model.ring = [None] * zbp.SLOTS
        self.estimate_us += 3.0
        if reset:
            self.core_reset_taken()
            self.estimate_us += (delay + length) * CORE_CLK_US

    def reset_wait(self, ahead=False):
        """Wait until the core reset of bist_strand() has ended; with ahead, it must not have begun yet."""
        self.op(OP_RESET_WAIT, int(ahead), 0, self.model.epoch)

    def bist_read(self, result):
        """Run tck again and read MBIST once."""
        self.op(OP_BIST_READ, 0, 0, result)
        self.estimate_us += 3.0

    def pass_span(self, record, words):
        """Wait for a pass that follows a core reset, and bound its end from the reset's release.

        The bound is the pass's own time (words link words since the reset,
        at one a view_clk cycle, its reload and its image phase) and
        SPAN_MARGIN, which a BIST run of about 20,500 cycles far exceeds.
        """
        self.wait_out(record)
        cycles = (math.ceil(words * VIEW_CLK_US / CORE_CLK_US) + 512 * record.angles + RELOAD_FILL
                  + record.words + LATENCY)
        self.op(OP_PASS_SPAN, 0, record.number, cycles + SPAN_MARGIN)

    def race(self, edges, send, kind):
        """Packet from send() whose last word meets a view reset edges core_clk edges after its transfer.

        The model takes the word. When STATUS shows that the design did not,
        race_check() has the bench send the packet again, which leaves both
        in the same state. A NULL packet follows the reset.
        """
        self.op(OP_RACE, kind, edges, RACE_LENGTH)
        words = self.link_words
        result = send()
        self.model.view_reset()
        self.estimate_us += (self.link_words - words) * VIEW_CLK_US
        self.packet(zbp.null_packet())
        return result

    def race_check(self, taken, kept):
        """STATUS levels after a race: taken if the word was taken whole, kept if all is as it was."""
        values = []
        for levels in (taken, kept):
            value, mask = self.model.status(self.status_levels(levels))
            if "enable" in levels:
                mask |= 0xF000
                value |= levels["enable"] << 12
            values.append(value)
        if values[0] == values[1]:
            raise zbp.ModelError("%s: STATUS cannot tell a taken word from a kept one" % self.name)
        self.op(OP_RACE_CHECK, 0, mask, values[1] << 16 | values[0])
        self.estimate_us += 3.0

    def tap_cut(self):
        self.op(OP_TAP_CUT)

    def tap_join(self):
        self.op(OP_TAP_JOIN)
        self.estimate_us += 6.0

    # Output

    def drain(self):
        for record in self.unfinished():
            self.wait_out(record)

    def end(self):
        self.drain()
        self.op(OP_END)

    def image(self):
        memory = [0] * HEADER_WORDS
        script_base = len(memory)
        memory += self.script

        pass_base = len(memory)
        passes = self.model.passes
        memory += [0] * (4 * len(passes))

        view_base = len(memory)
        for samples in self.views:
            values = np.asarray(samples, dtype=np.int64) & 0xFFFF
            for entry in range(128):
                word = 0
                for lane in range(4):
                    word |= int(values[4 * entry + lane]) << (16 * lane)
                memory.append(word)

        for record in passes:
            # The bench checks out - in, so the files hold that difference
            deltas = (record.outputs() - zbp.image_pixels(record.seed, record.rows)) % (1 << 32)
            expect_base = len(memory)
            signature_base = 0
            pairs = deltas.reshape(record.rows * zbp.ROW_WORDS, 2)
            if record.signature:
                checks = (pairs[:, 0] & 0xFF) | ((pairs[:, 1] & 0xFF) << 8)
                for entry in range(0, len(checks), 4):
                    word = 0
                    for lane in range(4):
                        word |= int(checks[entry + lane]) << (16 * lane)
                    memory.append(word)
                signature_base = len(memory)
                memory += [zbp.row_signature(row) for row in deltas]
            else:
                memory += [int(high) << 32 | int(low) for low, high in pairs]
            framing = 0 if record.framing_word is None else record.framing_word + 1
            checked = record.words if record.checked_words is None else record.checked_words
            descriptor = (record.rows | record.enable << 16 | (record.seed & 0xFFF) << 20
                          | int(record.signature) << 32 | int(record.undefined) << 33
                          | int(record.may_be_cut) << 34 | (record.epoch & 0xFF) << 40
                          | (record.mark & 0xFF) << 48)
            at = pass_base + 4 * record.number
            memory[at:at + 4] = [descriptor, expect_base, signature_base, framing << 32 | checked]

        limit_us = int(2 * self.estimate_us + 200)
        memory[:HEADER_WORDS] = [MAGIC, script_base, pass_base, len(passes), view_base, limit_us,
                                 int(self.workload_figures), self.angles_each]
        return memory

    def write(self, folder):
        memory = self.image()
        path = os.path.join(folder, self.name + ".hex")
        with open(path, "w") as handle:
            handle.write("// Bench case %s of the %d-angle product, generated by model/make_cases.py\n"
                         % (self.name, self.pass_angles))
            handle.write("// from model/zbp_model.py.\n")
            handle.write("// Regenerate with: make model\n")
            for value in memory:
                handle.write("%016x\n" % value)
        print("case %-11s %6d entries, %2d passes, %3d views, limit %d us"
              % (self.name, len(memory), len(self.model.passes), len(self.views), memory[5]))


# Common steps of the short runs

def short_setup(case, first_view=0, spread=2, rows=4, views=True, table=True):
    """Views and registers for a pass whose twelve angles read 13 views of the coarse geometry."""
    side = math.ceil(case.geometry.views_each_side())
    if views:
        case.views_range(first_view, spread + 2 * side + 1)
    if table:
        case.table()
    case.angles(first_view + side, spread=spread)
    case.config(zbp.ADDR_ENABLE, 0xF)
    case.config(zbp.ADDR_ROWS, rows)


# Faults for BIST. Slots 0 and 1 hold views of zeros and slots 2 and 3 views
# of -1, and an identity table makes every row a copy of its angle's view.
# The scan window falls early in the first March element, near word 200 of
# every SRAM, where it loses the writes of zeros over the rows, so only the
# slices whose row holds -1 there read a wrong word. The ring holds zeros
# from word 128 on, because the run before cleared it.
ZERO_VIEW = 1000
ONES_VIEW = 1001
FAULT_WINDOW = (220, 24)
FAULT_WORDS = slice(100, 400)


def fault_bist(case, faulty_slice):
    case.constant_views[ZERO_VIEW] = 0
    case.constant_views[ONES_VIEW] = -1
    if case.model.count != 0 or case.model.head != 0:
        raise zbp.ModelError("the fault views need an empty ring that starts at slot 0")
    for number in (ZERO_VIEW, ZERO_VIEW, ONES_VIEW, ONES_VIEW):
        case.view(number)
    for segment in range(zbp.SEGMENTS):
        case.config(zbp.ADDR_TABLE + 2 * segment, zbp.table_word(0, 0))
        case.config(zbp.ADDR_TABLE + 2 * segment + 1, zbp.table_word(1024 * segment, 4096))
    for angle in range(case.pass_angles):
        theta = math.radians(4.0 + 15.0 * angle)
        faulty = angle % case.angles_each == faulty_slice
        case.angle(angle, case.registers(theta), 2 if faulty else 0)
    case.config(zbp.ADDR_ENABLE, 0xF)
    record = case.request(rows=1)
    case.offer(record.number + 1)
    case.wait_out(record)

    # A partition fails when a row of its own is not zero under the window
    result = 0x02
    for angle, row in record.rows_by_angle.items():
        words = row[FAULT_WORDS]
        if not (np.all(words == 0) or np.all(words == -1)):
            raise zbp.ModelError("fault row of angle %d is neither zeros nor -1" % angle)
        if np.any(words != 0):
            result |= 0x04 | 1 << (4 + angle // case.angles_each)
    case.bist(window=FAULT_WINDOW, result=result)
    case.status(bist_busy=0, bist_done=1, bist_fail=result >> 2 & 1, ring_empty=1)


# Power states after a core reset

def resets_at_pass_start(case, delays):
    """Passes cut by a core reset near their start, one for each delay after the PASS packet.

    The delays step a core cycle at a time, so that some reset falls between
    the pass start and its copy to the partitions. A pass with no partition
    needs no views, and each reset lasts 40 cycles, so that the view gate has
    closed when it ends. The bench then judges the root gate.
    """
    for delay in delays:
        case.packet(zbp.null_packet())
        case.config(zbp.ADDR_ENABLE, 0x0)
        case.request(rows=1)
        case.reset_core(delay, 40)
        case.op(OP_ROOT_CLOSE)
        case.estimate_us += 2.0
    case.packet(zbp.null_packet())


# Core resets around a BIST start. The TAP raises its request at the edge
# that leaves Update-DR, and tck stops right after that edge, so the TAP
# sees no answer from the core before the reset. The moments count core
# cycles from that edge: in the run, before the core has taken the request,
# and after the run has ended. Each reset is followed by a pass that must not
# wait for a BIST run, and MBIST must then read 0. A few resets with no pass
# after them sweep the first 24 cycles, with tck stopped and with it running.
SPAN_MARGIN = 2000
STRAND_DURING = 1500
STRAND_AT_ONCE = 12
STRAND_AFTER = 23000
STRAND_POINTS = ((0, 1), (2, 10), (5, 3), (24, 1))
RUNNING_POINTS = ((4, 1), (7, 1), (10, 1), (13, 1))
STRAND_HOLD = 12000
HOLD_WINDOW = 40


def pass_after_reset(case):
    """A NULL packet, the views, table, angles and ROWS 1 of a pass, and the PASS that releases every view."""
    words = case.link_words
    case.packet(zbp.null_packet())
    side = math.ceil(case.geometry.views_each_side())
    case.offer(len(case.model.passes) + 1)
    short_setup(case, spread=1, rows=1)
    record = case.request(release=2 + 2 * side)
    case.pass_span(record, case.link_words - words)
    case.bist_read(0x00)
    case.status(bist_busy=0, bist_done=0, bist_fail=0, ring_empty=1, pass_pending=0, pass_running=0)


def bist_strands(case):
    case.rescan(COARSE_SHORT)

    # In the run, at once after the update, and over its first 24 cycles
    for delay in (STRAND_DURING, STRAND_AT_ONCE):
        case.bist_strand(delay)
        case.reset_wait()
        pass_after_reset(case)
    for delay, length in STRAND_POINTS:
        case.bist_strand(delay, length)
        case.reset_wait()
        case.packet(zbp.null_packet())
        case.bist_read(0x00)
    for delay, length in RUNNING_POINTS:
        case.bist_strand(delay, length, tck_runs=True)
        case.reset_wait()
        case.packet(zbp.null_packet())
        case.bist_read(0x00)

    # After the run, which NULL packets show by stalling until it ends
    case.bist_strand(STRAND_AFTER)
    case.hold(STRAND_HOLD)
    nulls(case, HOLD_WINDOW)
    case.reset_wait(ahead=True)
    pass_after_reset(case)

    # The next update starts a whole run
    case.bist()
    case.status(bist_busy=0, bist_done=1, bist_fail=0, ring_empty=1)


# View resets where the parser takes a packet's last word. The bench sweeps
# the reset over the core_clk edges after the word's transfer, 0.8 of a
# cycle past each, and reads from STATUS whether the word was taken. The
# views are zeros and the ring holds one view at most, so that STATUS tells
# the outcomes apart and the image is the same in both.
RACE_EDGES = range(8)
RACE_LENGTH = 2
RACE_PASS_WAIT = 600
RACE_ENABLE = 0x9


def view_races(case):
    case.constant_views[ZERO_VIEW] = 0
    case.config(zbp.ADDR_ENABLE, 0x0)
    case.config(zbp.ADDR_ROWS, 1)

    # Last word of a VIEW packet, then the PASS word that releases its slot
    for edges in RACE_EDGES:
        case.race(edges, lambda: case.view(ZERO_VIEW), RACE_VIEW)
        case.race_check(taken=dict(ring_empty=0), kept=dict(ring_empty=1))
        case.offer(len(case.model.passes) + 1)
        record = case.race(edges, lambda: case.request(release=1), RACE_PASS)
        case.wait_core(RACE_PASS_WAIT)
        case.race_check(taken=dict(ring_empty=1, pass_pending=0, pass_running=0),
                        kept=dict(ring_empty=0, pass_pending=0, pass_running=0))
        case.wait_out(record)
    case.op(OP_RACE_END)

    # Data word of an ENABLE write, which the next pass copies. The enabled
    # angles read the view of zeros in the one held slot.
    case.view(ZERO_VIEW)
    for partition in range(zbp.PARTITIONS):
        if RACE_ENABLE >> partition & 1:
            for angle in zbp.partition_angles(partition, case.angles_each):
                case.config(4 * angle + 3, case.slots[ZERO_VIEW])
    enable = 0x0
    for edges in RACE_EDGES:
        previous, enable = enable, enable ^ RACE_ENABLE
        case.race(edges, lambda: case.config(zbp.ADDR_ENABLE, enable), RACE_CONFIG)
        case.offer(len(case.model.passes) + 1)
        record = case.request()
        case.wait_out(record)
        case.race_check(taken=dict(enable=enable, ring_empty=0), kept=dict(enable=previous, ring_empty=0))
    case.op(OP_RACE_END)


def every_angle_shows(case, *records):
    """Raise unless every angle of the passes adds to some pixel, so that a row
    that is never reloaded changes the image."""
    for record in records:
        for angle in record.rows_by_angle:
            if not np.any(zbp.angle_values(record, angle)):
                raise zbp.ModelError("%s: angle %d of pass %d adds nothing to the image"
                                     % (case.name, angle, record.number))


# Runs

def case_workload(angles_each):
    geometry = FINE if angles_each == 3 else FINE_BOUND
    case = Case("workload", angles_each, geometry, 0x100, row_offset=0.0)
    case.signature_mode = True
    case.workload_figures = True
    side = math.ceil(case.geometry.views_each_side())
    pass_angles = case.pass_angles

    # Fill the ring and configure the first pass
    case.views_range(0, zbp.SLOTS)
    case.table()
    case.angles(side)
    case.config(zbp.ADDR_ENABLE, 0xF)
    case.config(zbp.ADDR_ROWS, 512)
    first = case.request(release=pass_angles)
    case.offer(2)

    # Next views and pass during the image phase
    case.wait_out(first, 1)
    case.views_range(zbp.SLOTS, pass_angles)
    case.angles(side + pass_angles)
    second = case.request(release=pass_angles)
    case.wait_out(second)
    case.end()

    # The 16-angle passes read every slot of the ring
    if angles_each == 4:
        for record in (first, second):
            read = set()
            for angle in range(pass_angles):
                vbase = case.slots[side + pass_angles * record.number + angle]
                read |= zbp.slots_read(vbase, *case.geometry.table())
            if len(read) != zbp.SLOTS:
                raise zbp.ModelError("workload pass %d reads %d slots, not all %d"
                                     % (record.number, len(read), zbp.SLOTS))
    every_angle_shows(case, first, second)
    return case


def case_partial(angles_each):
    case = Case("partial", angles_each, COARSE, 0x200)
    side = math.ceil(case.geometry.views_each_side())
    case.views_range(0, case.pass_angles + 2 * side + 1)
    case.table()
    case.angles(side)
    full = case.request(rows=4)
    case.offer(4)

    # Two partitions, with no reset between
    case.wait_out(full, 1)
    case.config(zbp.ADDR_ENABLE, 0x3)
    two = case.request(rows=16, mark=PASS_MARK_PARTIAL)

    # New angles for the stopped partitions, then enable them
    case.wait_out(two, 1)
    for angle in range(2 * angles_each, 4 * angles_each):
        theta = math.radians(100.0 + 7.0 * angle)
        case.angle(angle, case.registers(theta), (side + angle) % zbp.SLOTS)
    case.config(zbp.ADDR_ENABLE, 0xE)
    three = case.request(rows=4)

    # No partition: img_in comes back unchanged
    case.wait_out(three, 1)
    case.config(zbp.ADDR_ENABLE, 0x0)
    case.request(rows=2)
    case.end()

    every_angle_shows(case, full, two, three)

    # A partition that the next pass closes must leave nonzero sums behind
    passes = case.model.passes
    for record, following in zip(passes, passes[1:]):
        for partition in range(zbp.PARTITIONS):
            if record.enable >> partition & 1 and not following.enable >> partition & 1:
                last = zbp.partition_sums(record, partition)[-1, -2:]
                if np.any(last == 0):
                    raise zbp.ModelError("partition %d leaves a zero sum after pass %d"
                                         % (partition, record.number))
    return case


def case_idle(angles_each):
    case = Case("idle", angles_each, COARSE, 0x300)
    short_setup(case, rows=4)
    first = case.request()
    case.offer(1)

    # Hold img_out near the end, so that words wait in the output FIFO
    case.wait_out(first, first.words - 24)
    case.out_ready(False)
    case.wait_core(120)
    case.out_ready(True)
    case.wait_out(first)

    # Idle, then a view word and an img_in word at once
    case.wait_core(200)
    case.mark(MARK_IDLE_START)
    case.wait_core(2000)
    case.mark(MARK_IDLE_END)
    case.status(pass_pending=0, pass_running=0, clock_on=0, ring_empty=0, ring_full=0)
    case.wake(view=True, image_in=True)
    case.offer(2)
    case.config(zbp.ADDR_ROWS, 2)
    second = case.request()
    case.wait_out(second)

    # Idle, then img_in alone ahead of its pass
    case.wait_core(400)
    case.wake(view=False, image_in=True)
    case.offer(3)
    case.wait_core(400)
    third = case.request()

    # Idle, then a view word alone
    case.wait_out(third)
    case.wait_core(400)
    case.wake(view=True, image_in=False)
    case.config(zbp.ADDR_ENABLE, 0x5)
    fourth = case.request()
    case.wait_core(400)
    case.offer(4)
    case.wait_out(fourth)
    case.end()
    return case


def case_bist(angles_each):
    case = Case("bist", angles_each, COARSE_WIDE, 0x400)
    case.idcode()
    case.bypass()

    # From idle
    case.wait_core(100)
    case.bist()
    case.status(bist_busy=0, bist_done=1, bist_fail=0, ring_empty=1, ring_full=0)

    # Faults in one slice of every partition a run, from the last slice down,
    # so that every slice engine of every partition fails once
    for faulty_slice in reversed(range(angles_each)):
        fault_bist(case, faulty_slice)

    # A pass, then BIST in the middle of the next one
    short_setup(case, rows=4)
    first = case.request()
    case.offer(first.number + 3)
    case.wait_out(first)
    second = case.request(rows=8)
    case.wait_out(second, 2 * zbp.ROW_WORDS)
    case.bist(mid_pass=second)
    case.wait_out(second)
    case.status(bist_busy=0, bist_done=1, bist_fail=0, ring_empty=1)

    # Views again, and a pass that must be right
    short_setup(case, rows=4, table=False)
    third = case.request()
    case.wait_out(third)
    case.status(ring_empty=0, bist_done=1, bist_fail=0)
    case.end()
    return case


def case_reset_core(angles_each):
    case = Case("reset_core", angles_each, COARSE_NARROW, 0x500)

    # Core reset in the middle of a BIST run, which stops the engines before
    # the passes that follow. The reset falls where a read's compare is
    # still pending, so that a compare flag left out of the reset fails.
    case.bist_start()
    case.wait_core(3001)
    case.reset_core(0, 6)
    case.packet(zbp.null_packet())
    case.status(bist_busy=0, bist_done=0, bist_fail=0)

    # Core reset inside a view packet and the image phase
    short_setup(case, rows=8)
    first = case.request()
    case.offer(4)
    case.wait_out(first, 700)
    case.view(40, 0, 100)
    case.reset_core(3, 6)
    case.view(40, 100, 257)
    case.packet(zbp.null_packet())
    case.status(bad_packet=0, pass_pending=0, pass_running=0, ring_empty=1)

    # A whole BIST run after the one that was cut
    case.bist()

    # Everything again, with other views in the same slots
    short_setup(case, first_view=20, rows=4)
    second = case.request()
    case.wait_out(second)

    # Core reset between packets, then NULL and a complete packet at once
    case.wait_core(60)
    case.reset_core(0, 6)
    case.packet(zbp.null_packet())
    short_setup(case, first_view=40, rows=2)
    case.request()

    # Core reset in the reload of that pass
    case.reset_core(40, 6)
    case.packet(zbp.null_packet())
    short_setup(case, first_view=60, rows=2)
    fourth = case.request()
    case.wait_out(fourth)
    case.status(ring_empty=0, enable=0xF)

    # Core resets between a pass start and its copy
    resets_at_pass_start(case, range(1, 17))

    # Core resets after BIST starts that the TAP has not seen answered
    bist_strands(case)
    case.end()
    return case


def case_reset_view(angles_each):
    case = Case("reset_view", angles_each, COARSE, 0x600)

    # View resets where a word is taken, then a pass on views in the slots
    # that follow
    view_races(case)
    short_setup(case, rows=8)
    side = math.ceil(case.geometry.views_each_side())
    first = case.request()
    case.offer(first.number + 2)

    # View reset inside a view packet, during the image phase
    case.wait_out(first, 600)
    spare = 2 + 2 * side + 1
    case.view(spare, 0, 100)
    case.reset_view(2, 5)
    case.view(spare, 100, 257)
    case.packet(zbp.null_packet())
    case.view(spare)
    case.status(bad_packet=0)

    # View reset between packets, then NULL and a complete packet at once
    case.wait_view(60)
    case.reset_view(0, 5)
    case.packet(zbp.null_packet())
    theta = math.radians(33.0)
    case.angle(0, case.registers(theta), case.slots[spare - side])
    case.wait_out(first)
    second = case.request(rows=4)
    case.wait_out(second)
    case.end()
    return case


def case_reset_tap(angles_each):
    case = Case("reset_tap", angles_each, COARSE_WIDE, 0x700)

    # All three resets in scan mode, then a NULL packet
    case.scan_resets()
    case.packet(zbp.null_packet())

    # TAP reset during a BIST run, then IDCODE at once
    case.idcode()
    case.bist_start()
    case.wait_core(4000)
    case.reset_tap(3)
    case.idcode()
    case.op(OP_BIST_WAIT, 0, 0, 0x02)
    case.model.bist()
    case.estimate_us += BIST_US + 40.0
    case.status(bist_done=1, bist_fail=0, ring_empty=1)

    # TAP reset inside a scan, during a pass and a view packet
    short_setup(case, rows=8)
    first = case.request()
    case.offer(2)
    case.wait_out(first, 300)
    case.tap_cut()
    case.view(15)
    case.view(16)
    case.tap_join()
    case.wait_out(first)
    case.angle(3, case.registers(math.radians(71.0)), case.slots[10])
    second = case.request(rows=4)
    case.wait_out(second)
    case.end()
    return case


def case_config(angles_each):
    case = Case("config", angles_each, COARSE_NARROW, 0x800)
    side = math.ceil(case.geometry.views_each_side())
    short_setup(case, rows=8)
    first = case.request()
    case.offer(5)

    # Next configuration in the middle of the image phase
    case.wait_out(first, 4 * zbp.ROW_WORDS)
    for angle in range(case.pass_angles):
        theta = math.radians(20.0 + 13.0 * angle)
        u0, dux, duy = case.registers(theta)
        case.angle(angle, (u0 | 0xF8000000, dux, duy), (side + angle % 3) | 0xFFC0)
    case.config(zbp.ADDR_ROWS, 4)
    case.request()

    # A table write while that pass is pending waits until its reload has ended
    case.config(zbp.ADDR_TABLE + 1, 0x12345678)

    # The pass after it, sent at once: its writes wait for the copy
    for angle in range(case.pass_angles):
        theta = math.radians(-40.0 + 11.0 * angle)
        case.angle(angle, case.registers(theta, scale=0.8), side + 2 - angle % 3)
    case.config(13 * 4, 0x0123456)
    case.config(zbp.ADDR_ENABLE, 0xFFFFFFF7)
    third = case.request()

    # The pass after that waits behind the pending one, and so does a table
    # write, which then lands in the pass after it
    case.config(zbp.ADDR_ROWS, 0x403)
    case.config(zbp.ADDR_ENABLE, 0xF)
    fourth = case.request()
    table_view, table_chan = case.geometry.table()
    case.config(zbp.ADDR_TABLE + 2, table_view[2])
    case.wait_out(third)
    case.status(table_write_held=1)

    # Clear the flags while a pass runs. The clear waits behind the held
    # table write, so it is read back after that pass's reload.
    case.config(zbp.ADDR_CONTROL, 1)
    case.model.clear_sticky()
    case.wait_out(fourth, 1)
    case.status()

    # A table write in the image phase is taken by the next reload
    case.wait_out(fourth, 1)
    case.config(zbp.ADDR_TABLE + 2 * 20, table_view[21])
    case.config(zbp.ADDR_TABLE + 2 * 20 + 1, table_chan[22])
    case.config(zbp.ADDR_ROWS, 2)
    fifth = case.request()
    case.wait_out(fifth)
    case.status(table_write_held=0, pass_pending=0, pass_running=0)

    # Reset all three domains once every pass is out, then the held writes
    # on the coarse scanner
    case.drain()
    case.reset_core(100, 6)
    case.reset_view(20, 5)
    case.packet(zbp.null_packet())
    case.reset_tap(3)
    case.rescan(COARSE)
    held_writes(case)
    case.end()
    return case


def case_packets(angles_each):
    case = Case("packets", angles_each, COARSE, 0x900)
    side = math.ceil(case.geometry.views_each_side())
    case.table()

    def alone(*packets):
        # One bad packet between two clears of the flags, so that the flag
        # that it raises is read by itself: a flag left by the packet before
        # would hide a parser that takes this one as good.
        for words in packets:
            case.packet(words)
        case.status(bad_packet=1)
        case.config(zbp.ADDR_CONTROL, 1)
        case.wait_view(20)
        case.status(bad_packet=0)

    # Bad VIEW packets around good ones, each read alone
    case.view(0)
    case.view(1, 0, 101, force_last=True)
    case.status(bad_packet=1)
    case.config(zbp.ADDR_CONTROL, 1)
    case.wait_view(20)
    case.status(bad_packet=0)
    case.view(1)
    case.view(2, 0, 257, drop_last=True)
    alone([0x0000BEEF])
    case.view(2)
    alone([0x5000_0000, 0x1111, 0x2222])
    alone([0xF000_0001])
    case.view(3)
    case.status()

    # Bad CONFIG, PASS and NULL packets, each read alone: a CONFIG packet of
    # one word, one of three words, a PASS packet of two words and a NULL
    # packet of two words
    alone([(2 << 28) | zbp.ADDR_ROWS])
    alone([(2 << 28) | zbp.ADDR_ROWS, 1, 0x7777])
    alone([(3 << 28), 0])
    alone([0, 0])
    case.config(0x043, 1)
    case.config(0x0C0, 1)
    case.config(0xFFF, 1)
    case.status()
    case.config(zbp.ADDR_CONTROL, 1)
    case.model.clear_sticky()
    case.wait_view(20)
    case.status()

    # The good packets made exactly one slot each
    for number in range(4, 2 + 2 * side + 1):
        case.view(number)
    case.angles(side, spread=2)
    case.config(zbp.ADDR_ROWS, 4)
    first = case.request()
    first.framing_word = 2 * zbp.ROW_WORDS + 17
    case.offer(1)
    case.wait_out(first)
    case.status()
    case.end()
    return case


def case_stalls(angles_each):
    case = Case("stalls", angles_each, COARSE_WIDE, 0xA00)
    case.gaps(30, 30, 40)
    short_setup(case, rows=6)
    first = case.request()
    case.offer(2)
    case.wait_out(first, 3 * zbp.ROW_WORDS)
    case.views_range(15, 4)
    case.angles(9, spread=3)
    second = case.request(rows=4)
    case.wait_out(second, zbp.ROW_WORDS)
    case.gaps(0, 60, 80)
    case.wait_out(second)
    case.end()
    return case


def case_edges(angles_each):
    case = Case("edges", angles_each, COARSE_NARROW, 0xB00)
    side = math.ceil(case.geometry.views_each_side())
    case.views_range(0, 3 + 2 * side + 1)
    case.table()
    vbase = [side + angle % 4 for angle in range(case.pass_angles)]
    radians = math.radians
    settings = [
        # theta, scale, row offset, and a pixel of row 0 with its u: corners
        (radians(45.0), 1.0, 0.0, None, None),
        (radians(135.0), 1.0, 508.0, None, None),
        (radians(-30.0), 1.0, 300.0, None, None),
        # u from -3 to 0 at the low edge, both signs of DUX
        (0.0, 1.0, 0.0, 0, -2.9),
        (radians(180.0), 1.0, 0.0, 511, -2.3),
        (radians(2.0), 1.0, 0.0, 0, -2.6),
        # |DUX| close to 2 at the low edge, and over 2
        (0.0, 1.99, 0.0, 0, -1.7),
        (radians(180.0), 1.99, 0.0, 511, -0.6),
        (radians(1.0), 2.5, 0.0, 255, 255.3),
        # the high edge, and a steep angle
        (0.0, 1.0, 0.0, 511, 508.6),
        (radians(180.0), 1.0, 0.0, 0, 511.4),
        (radians(89.0), 1.0, 1.5, None, None),
        # angles 12 to 15, which only the 16-angle product has: the high edge
        # with |DUX| near 2, the low edge with |DUX| over 2 and from the last
        # pixel, and the other steep angle
        (radians(-1.5), 1.99, 0.0, 0, 509.2),
        (radians(178.0), 2.5, 0.0, 301, -1.2),
        (radians(3.0), 1.0, 0.0, 511, -0.4),
        (radians(-89.0), 1.0, 2.5, None, None),
    ]
    for angle, (theta, scale, row_offset, pixel, target) in enumerate(settings[:case.pass_angles]):
        shift = 0.0
        if pixel is not None:
            u0, dux, _ = zbp.angle_registers(theta, scale, row_offset)
            shift = target - (zbp.signed(u0, 27) + pixel * zbp.signed(dux, 27)) / 65536
        case.angle(angle, zbp.angle_registers(theta, scale, row_offset, shift), vbase[angle])
    case.config(zbp.ADDR_ENABLE, 0xF)
    first = case.request(rows=4)
    case.offer(1)
    case.wait_out(first)
    case.end()

    # The low and high edges need nonzero samples to mean anything
    for angle in (3, 4, 5, 6, 7, 9, 10, 12, 13, 14):
        if angle not in first.rows_by_angle:
            continue
        row = first.rows_by_angle[angle]
        if not (np.all(row[:4] != 0) and np.all(row[-4:] != 0)):
            raise zbp.ModelError("edge angle %d has zero edge samples" % angle)
    return case


def case_ring(angles_each):
    case = Case("ring", angles_each, COARSE_NARROW, 0xC00)
    side = math.ceil(case.geometry.views_each_side())

    # Fill all 64 slots
    case.views_range(0, zbp.SLOTS)
    case.status(ring_full=1, ring_empty=0)
    case.table()
    case.angles(side, spread=2)
    case.config(zbp.ADDR_ROWS, 2)
    first = case.request(release=8)
    case.offer(3)

    # The next view waits for the release at the end of the reload
    case.hold(2000)
    case.views_range(zbp.SLOTS, 8)
    case.wait_out(first)

    # Read across the wrap: views 60 to 71 sit in slots 60 to 63 and 0 to 7
    case.angles(zbp.SLOTS + 4 - side, spread=1)
    second = case.request(release=100)
    case.wait_out(second, 1)
    case.status(ring_empty=1, ring_full=0)

    # Continue after the ring emptied
    case.views_range(72, 2 + 2 * side + 1)
    case.angles(72 + side, spread=2)
    case.request()
    case.end()
    return case


# Table writes held by a pass. The last angle of partition 3 stands at theta
# 0, so that pixel p of every row shows its sample p, and the held writes
# change TCHAN[31] only, which pixels 496 to 511 then show.
EDGE_SEGMENT = 31
EDGE_CHAN = zbp.ADDR_TABLE + 2 * EDGE_SEGMENT + 1
CENTER_CHAN = zbp.table_word(200 * 64, 4096)
SWEEP_POINTS = 22
SWEEP_PARTITION = 0x8


def retag(case, code):
    # Give the last script entry another op, keeping its fields
    case.script[-1] = (code << 56) | (case.script[-1] & ((1 << 56) - 1))


def nulls(case, count):
    for _ in range(count):
        case.packet(zbp.null_packet())


def edge_angle(case, view, shift=0.0):
    case.angle(case.pass_angles - 1, zbp.angle_registers(0.0, 1.0, case.row_offset, shift),
               case.slots[view])


def differs_with(case, record, address, word):
    """Raise unless the pass would take other edge samples with word at address.

    The ring and the last angle's VBASE must still be as the pass found them.
    """
    model = case.model
    edge = case.pass_angles - 1
    segment, register = divmod(address - zbp.ADDR_TABLE, 2)
    tables = [list(model.table_view), list(model.table_chan)]
    tables[register][segment] = word
    other = zbp.rebin(model.ring, model.vbase[edge], tables[0], tables[1])
    span = slice(16 * segment, 16 * segment + 16)
    if np.any(other[span] == record.rows_by_angle[edge][span]):
        raise zbp.ModelError("%s: pass %d cannot show whether it took %08x" % (case.name, record.number, word))


def sweep_request(case):
    record = case.request()
    retag(case, OP_SWEEP_PASS)
    return record


def sweep_write(case, address, data, aim):
    """A table write sent at once, or aimed by the bench at the end of the hold, whose wait the model cannot tell."""
    if aim:
        case.model.table_busy = None
        case.estimate_us += 1600 * CORE_CLK_US
    case.op(OP_SWEEP_WRITE, int(aim), address, data)
    words = zbp.config_packet(address, data)
    for index, word in enumerate(words):
        case.model.link_word(word, index == len(words) - 1)
    case.link_time(len(words))


def sweep_status(case, **levels):
    case.status(**levels)
    retag(case, OP_SWEEP_STATUS)


def held_writes(case):
    """Table writes held by passes, resets and BIST, from a case just out of reset on the coarse scanner."""
    side = math.ceil(case.geometry.views_each_side())
    fitted = case.geometry.table()[1][EDGE_SEGMENT]
    case.idcode()

    # Views, table and angles, and writes that nothing holds
    short_setup(case, rows=4)
    edge_angle(case, side + 1)
    case.offer(100)
    case.status(table_write_held=0)

    # Held while a pass is pending, with a shadow write and a PASS behind it
    first = case.request()
    case.wait_out(first, 1)
    second = case.request()
    case.config(EDGE_CHAN, CENTER_CHAN)
    case.status(table_write_held=1, pass_pending=1, pass_running=1)
    case.hold(3000)
    case.config(zbp.ADDR_ROWS, 2)
    third = case.request()
    nulls(case, 37)
    differs_with(case, second, EDGE_CHAN, CENTER_CHAN)
    differs_with(case, third, EDGE_CHAN, fitted)

    # Clear the bit through CONTROL
    case.wait_out(third)
    case.status(table_write_held=1)
    case.config(zbp.ADDR_CONTROL, 1)
    case.status(table_write_held=0)

    # Held while a reload runs, with a clear, shadow writes and a PASS behind it
    fourth = case.request(rows=4)
    case.wait_core(1500)
    case.config(EDGE_CHAN, fitted)
    case.status(table_write_held=1, pass_pending=0, pass_running=1)
    case.hold(2000)
    case.config(zbp.ADDR_CONTROL, 1)
    case.config(zbp.ADDR_ROWS, 2)
    edge_angle(case, side + 1, shift=3.0)
    fifth = case.request()
    nulls(case, 27)
    differs_with(case, fourth, EDGE_CHAN, fitted)
    differs_with(case, fifth, EDGE_CHAN, CENTER_CHAN)

    # The clear came after the held write, so the bit stays clear
    case.wait_out(fourth, 1)
    case.status(table_write_held=0, pass_pending=1, pass_running=1)

    # Core reset while a write is held: the word is lost with the registers
    case.wait_out(fifth)
    case.request()
    case.config(EDGE_CHAN, CENTER_CHAN)
    case.status(table_write_held=1, pass_running=1)
    case.reset_core(100, 6)
    case.packet(zbp.null_packet())
    case.status(table_write_held=0, pass_pending=0, pass_running=0, ring_empty=1)

    # Everything again but TCHAN[31], which keeps its reset value
    short_setup(case, first_view=20, rows=2, table=False)
    table_view, table_chan = case.geometry.table()
    for segment in range(zbp.SEGMENTS):
        case.config(zbp.ADDR_TABLE + 2 * segment, table_view[segment])
        if segment != EDGE_SEGMENT:
            case.config(zbp.ADDR_TABLE + 2 * segment + 1, table_chan[segment])
    edge_angle(case, 20 + side + 1)
    seventh = case.request()
    differs_with(case, seventh, EDGE_CHAN, CENTER_CHAN)

    # View reset while a write is held: the word is lost, the pass goes on
    case.wait_out(seventh)
    eighth = case.request()
    case.config(EDGE_CHAN, CENTER_CHAN)
    case.status(table_write_held=1, pass_running=1)
    case.reset_view(100, 5)
    case.packet(zbp.null_packet())
    ninth = case.request()
    differs_with(case, ninth, EDGE_CHAN, CENTER_CHAN)

    # BIST start while a write is held: the write waits through the run and
    # then for the reload that the run cut
    case.wait_out(eighth)
    case.wait_out(ninth)
    tenth = case.request()
    case.config(EDGE_CHAN, CENTER_CHAN)
    case.bist(mid_pass=tenth)
    case.status(table_write_held=1, bist_busy=0, bist_done=1, bist_fail=0, ring_empty=1)

    # Views again, for the pass that takes the held word
    short_setup(case, first_view=40, rows=2, table=False)
    edge_angle(case, 40 + side + 1)
    eleventh = case.request()
    differs_with(case, eleventh, EDGE_CHAN, 0)

    # Sweep a table write across the end of a one-partition reload
    case.wait_out(eleventh)
    case.config(zbp.ADDR_ENABLE, SWEEP_PARTITION)
    case.config(zbp.ADDR_ROWS, 1)
    words = [fitted, CENTER_CHAN]
    for point in range(SWEEP_POINTS):
        record = sweep_request(case)
        differs_with(case, record, EDGE_CHAN, words[point % 2])
        if point == 1:
            case.wait_out(record, 1)
        sweep_write(case, EDGE_CHAN, words[point % 2], aim=point >= 2)
        case.wait_out(record)
        sweep_status(case)
        case.config(zbp.ADDR_CONTROL, 1)
    case.op(OP_SWEEP_CHECK)
    final = case.request()
    case.wait_out(final)
    case.status(table_write_held=0, pass_pending=0, pass_running=0)


CASES = [case_workload, case_partial, case_idle, case_bist, case_reset_core, case_reset_view,
         case_reset_tap, case_config, case_packets, case_stalls, case_edges, case_ring]


def main():
    parser = argparse.ArgumentParser(description="Write the bench cases of one product.")
    parser.add_argument("--angles", type=int, default=3, choices=sorted(zbp.PRODUCTS),
                        help="angles a partition: 3 for the 12-angle product, 4 for the 16-angle derivative")
    parser.add_argument("folder", nargs="?", default="tests/cases")
    parser.add_argument("names", nargs="*", help="runs to write; default all")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)
    print("cases of the %d-angle product in %s" % (zbp.PARTITIONS * args.angles, args.folder))
    for build in CASES:
        if args.names and build.__name__[5:] not in args.names:
            continue
        build(args.angles).write(args.folder)


if __name__ == "__main__":
    main()
