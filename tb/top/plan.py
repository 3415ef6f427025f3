#!/usr/bin/env python3
"""usage: PYTHONPATH=model python3 tb/top/plan.py SCENARIO.json OUTDIR [--step K] [--corrupt N]

Crossing c is the c-th rising edge of crossing_clk from the start of the
simulation. Every stimulus, event and expectation is indexed by c, so the plan
is fixed before the run and the testbench only replays it. --corrupt N flips
one bit of every expected frame of crossing N, to show that the checker fails.
"""

import argparse
import copy
import fcntl
import hashlib
import json
import os
import random
import shutil
import sys

from ofu import crossing, frames, weight_image, weights as weight_file

LANES = 28

# Expectation classes
IGNORE, EXACT, TRANSITION, OUTAGE = 0, 1, 2, 3

# Alternative kinds
DATA, ZERO, SYNC = 0, 1, 2

# Sender lane modes
SEND_FRAME, SEND_SYNC, STUCK_LOW, STUCK_HIGH = 0, 1, 2, 3

OK, MASKED, EITHER = 0, 1, 2

# Record expectation of an accept
NO_RECORD, RECORD, EITHER_RECORD = 0, 1, 2

# Host command codes of tb/top/ofu_top_host.svh
HOST_CODES = {"start": 1, "trigger_reset": 2, "poll": 3, "weight_load": 4, "bank_swap": 5, "bank_wait": 6,
              "readout": 7, "readout_off": 8, "sender": 9, "link_down": 10, "transport": 11, "rxc_stop": 12,
              "rx_reset": 13, "host_reset": 14, "spy_run": 15, "trace": 16, "ppm": 17, "mdio": 18, "ping": 19,
              "account": 20, "weight_write": 21, "bank_host_reset": 22, "power_on": 23, "spy_load": 24,
              "access_in_flight": 25, "controller_counts": 26, "bank_swap_write": 27, "reset_levels": 28,
              "phase_expected": 29}

# PHASE_EXPECTED: power-on value, largest value and the tick, in ps, and the crossings by which
# a board setting leads the stop that applies it.
PHASE_DEFAULT_PS = 4167
PHASE_LIMIT_PS = 8300
TICK_PS = 8333
SETTING_LEAD = 2000

# Trigger PLL attempts, in ns: the controller's lock time-out of 2,097,152 clk_host cycles
# and its PLL reset of 128 cycles.
LOCK_TIMEOUT_NS = 2097152 * 8
PLL_RESET_NS = 128 * 8

# Pairs of crossing n reach the engines 18 ticks after local crossing n starts (read three
# crossings later, 2 ticks to frame_strobe, the margin register and 6 ticks of matching).
# The active bank is loaded at the end of the bunch_zero tick, the first tick of local
# crossing R + 1, so a pair whose strobe comes from tick 3 R + 4 on has the new bank.
ENGINE_STROBE_TICKS = 3 * 3 + 2 + 1 + 6


def first_crossing_of_swap(reset):
    return -(-(3 * reset + 4 - ENGINE_STROBE_TICKS) // 3)

# Crossings kept free of accepts around host commands whose execution time is not exact,
# and crossings after a stall before the builder must keep up again.
COMMAND_MARGIN = {"readout": 2000, "readout_off": 1000}
DRAIN_CROSSINGS = 6000


class Plan:
    def __init__(self, settings, corrupt):
        self.settings = settings
        self.orbit = settings["orbit"]
        self.count = settings["crossings"]
        self.first_bc_reset = settings["first_bc_reset"]
        self.draw = random.Random(settings["seed"])
        self.weights = weight_file.load(settings.get("weights", DEFAULT_WEIGHTS))
        self.corrupt = corrupt
        self.cache = {}

        self.frames = [[0] * 4 for _ in range(self.count)]
        self.modes = [[SEND_SYNC] * 4 for _ in range(self.count)]
        self.shifts = [[0] * 4 for _ in range(self.count)]
        self.timing = [0] * self.count
        self.link_state = [[OK] * 4 for _ in range(self.count)]
        self.classes = [EXACT] * self.count
        self.groups = [0] * self.count
        self.group_fixed = {0: 1}
        self.events = []
        self.counts = {"crc_errors": [0] * 4, "bunch_errors": [0] * 4}
        self.count_check = 1

        # Host side
        self.host = []
        self.weight_rows = []
        self.tables = self.weights["unpaired_pt"]
        zero = copy.deepcopy(self.weights)
        for region in zero["regions"]:
            for name, values in region.items():
                region[name] = [[0] * len(row) for row in values] if isinstance(values[0], list) \
                    else [0] * len(values)
        self.contents = [copy.deepcopy(self.weights), zero]
        self.content_ids = [0, 1]
        self.snapshots = {0: copy.deepcopy(self.contents[0]), 1: copy.deepcopy(self.contents[1])}
        self.active = [0]
        self.banks = [(0, 0, 0)]                 # (first crossing, bank, content id)
        self.requested = 0
        self.sets = {}
        self.played = {}                         # crossing -> (mask, entry)
        self.playback = [[0] * 4 for _ in range(512)]
        self.accept_rules = []                   # (first, last, kind)
        self.latency = [100] * self.count
        self.readout_state = [NO_RECORD] * self.count
        self.full_ok = [1] * self.count
        self.gap_end = [0] * self.count
        self.extra_accepts = []
        self.quiet = []
        self.readout_change = []
        self.spy_loaded = 0
        self.train_accepts = set()
        self.pll_refusals = []                   # (crossing, attempts)
        self.expected_timeouts = 0

    # SENDER BUNCH
    # The sender sees bc_reset in crossing first_bc_reset and sends bunch 0 in the next one.
    def bunch(self, c):
        return (c - self.first_bc_reset - 1) % self.orbit

    def sending(self, c):
        return c > self.first_bc_reset

    # TRAFFIC
    def traffic(self):
        sys.path.insert(0, os.path.join(ROOT, "model"))
        from generator import ToyGenerator
        options = self.settings.get("traffic", {})
        toy = ToyGenerator(self.settings["seed"], fake_rate=options.get("fake_rate", 0.3))
        generated = toy.crossings(self.count, empty_fraction=options.get("empty_fraction", 0.1))
        for c in range(self.count):
            if c >= self.first_bc_reset and (c - self.first_bc_reset) % self.orbit == 0:
                self.timing[c] |= 1
            if not self.sending(c) or self.bunch(c) == self.orbit - 1:
                continue
            candidates = generated[c]["candidates"]
            for link in range(4):
                offset = 3 * link if link < 2 else 6 + 3 * (link - 2)
                self.frames[c][link] = frames.encode_input_frame(candidates[offset:offset + 3],
                                                                 self.bunch(c))
                self.modes[c][link] = SEND_FRAME

        ev_reset = self.first_bc_reset + 3
        if ev_reset < self.count:
            self.timing[ev_reset] |= 2
        spacing = options.get("accept_spacing", 400)
        for c in range(self.first_bc_reset + 10, self.count):
            if self.draw.random() < 1.0 / spacing:
                self.timing[c] |= 4

    # WINDOWS
    def window(self, first, last, kind):
        for c in range(max(0, first), min(self.count, last)):
            if kind == OUTAGE or self.classes[c] != OUTAGE:
                self.classes[c] = kind

    def either(self, link, first, last):
        for c in range(max(0, first), min(self.count, last)):
            self.link_state[c][link] = EITHER

    def event(self, c, kind, first=0, second=0):
        if not 0 <= c < self.count:
            raise ValueError("event %s at crossing %d outside the run" % (kind, c))
        self.events.append((c, kind, first, second))

    # EVENTS
    def apply(self, item):
        kind = item["kind"]
        c = item.get("crossing", 0)
        if kind not in ("crc_error", "bunch_error"):
            self.count_check = 0
        relock = self.settings["relock_limit"]
        restart = self.settings["restart_limit"]
        if kind in ("crc_error", "bunch_error") and (not self.sending(c) or self.bunch(c) == self.orbit - 1):
            raise ValueError("%s at crossing %d, where the sender sends the sync word" % (kind, c))
        if kind == "crc_error":
            link = item["link"]
            self.frames[c][link] ^= 1 << item.get("bit", self.draw.randint(0, 83))
            self.link_state[c][link] = MASKED
            self.counts["crc_errors"][link] += 1
        elif kind == "bunch_error":
            link = item["link"]
            candidates, _, _ = frames.decode_input_frame(self.frames[c][link])
            wrong = (self.bunch(c) & 15) ^ item.get("flip", 5)
            self.frames[c][link] = frames.encode_input_frame(candidates, wrong)
            self.link_state[c][link] = MASKED
            self.counts["bunch_errors"][link] += 1
        elif kind == "dead_link":
            link, length = item["link"], item["length"]
            mode = STUCK_HIGH if item.get("level", 0) else STUCK_LOW
            for index in range(c, c + length):
                self.modes[index][link] = mode
                self.link_state[index][link] = MASKED
            self.either(link, c - 1, c + 1)
            self.either(link, c + length, c + length + relock)
        elif kind == "trigger_reset":
            # The command goes through the host, whose request reaches the unit some
            # microseconds after crossing c.
            row = self.rewrite_row(1 - self.active_at(c)[1]) + 1 if item.get("weight_write") else 0
            self.host_command(c, "trigger_reset", [item.get("inject", 1), row])
            self.window(c - 20, c + restart, OUTAGE)
        elif kind == "clock_stop":
            self.event(c, "clock_stop", int(item["length_ns"] * 1000))
            self.window(c - 20, c + restart, OUTAGE)
        elif kind == "pll_refuse":
            # The trigger PLL keeps LOCK low in the next attempts that start after crossing c.
            if not 0 <= c < self.count or len(self.pll_refusals) == 64:
                raise ValueError("pll_refuse at crossing %d outside the run or beyond 64 faults" % c)
            self.pll_refusals.append((c, item.get("attempts", 1)))
        elif kind == "arrival_sweep":
            # A step that keeps the latest lane inside the read window must relock and run
            # with the link good. Later arrivals may stay masked, counted as missing frames.
            link, steps, dwell = item["link"], item["steps"], item["dwell"]
            step_bits = item.get("step_bits", 1)
            in_window = item.get("in_window_bits", 10)
            for step in range(1, steps + 2):
                shift = step * step_bits if step <= steps else 0
                start = c + step * dwell
                for index in range(start, self.count):
                    self.shifts[index][link] = shift
                if shift <= in_window:
                    self.either(link, start - 1, start + relock)
                    self.event(start + dwell - 1, "expect_locked", link)
                else:
                    self.either(link, start - 1, start + dwell)
        elif kind == "reference_sweep":
            dwell = item["dwell"]
            restarts, most = item["restarts"], item["max_restarts"]
            group = max(self.group_fixed) + 1
            # The last skew stays after the sweep, so its group runs to the end.
            last = len(item["skews_ps"]) - 1
            for step, skew in enumerate(item["skews_ps"]):
                start = c + step * most * dwell
                if item.get("board_setting"):
                    # The host writes the edge position of the skew's own board before the
                    # step's first stop, as the clocking plan asks, so the decision boundary
                    # lies half a tick from the edge. The register takes 0 to 8,300 ps, and
                    # the other phase serves above that.
                    position = (PHASE_DEFAULT_PS + skew) % TICK_PS
                    if position > PHASE_LIMIT_PS:
                        position -= PHASE_DEFAULT_PS
                    self.host_command(start - SETTING_LEAD, "phase_expected", [position])
                end = self.count if step == last else min(self.count, start + most * dwell)
                self.group_fixed[group + step] = 0
                for index in range(start, end):
                    self.groups[index] = group + step
                for attempt in range(most):
                    at = start + attempt * dwell
                    length = int(item["stop_ns"] * 1000) + self.draw.randint(0, 40000)
                    if attempt == 0:
                        self.event(at, "reference_skew", skew)
                    self.event(at, "clock_stop" if attempt < restarts else "clock_stop_optional",
                               length, group + step)
                    self.window(at - 20, at + restart, OUTAGE)
        else:
            raise ValueError("unknown event kind %s" % kind)


    # HOST COMMANDS
    def host_command(self, c, kind, args=(), deadline=0):
        if not 0 <= c < self.count:
            raise ValueError("host command %s at crossing %d outside the run" % (kind, c))
        values = [int(value) for value in args] + [0] * (5 - len(args))
        self.host.append((c, HOST_CODES[kind], values, deadline))

    def orbit_boundary(self, c):
        """First crossing at or after c whose bunch-counter reset the timing sends."""
        offset = (c - self.first_bc_reset) % self.orbit
        return c if offset == 0 else c + self.orbit - offset

    # No bunch-counter reset between a host request and the reset the plan relies on.
    def bc_gap(self, first, last):
        for c in range(max(first, self.first_bc_reset + 1), min(last, self.count)):
            self.timing[c] &= ~1

    def weight_set(self, name):
        if name == "default":
            return self.weights
        if name not in self.sets:
            spec = self.settings.get("weight_sets", {}).get(name)
            if spec is None:
                raise ValueError("unknown weight set %s" % name)
            result = copy.deepcopy(self.weights)
            draw = random.Random(spec.get("seed", 1))
            for number in spec["regions"]:
                region = result["regions"][number]
                for key, values in region.items():
                    bias = key.startswith("b")
                    low, high = (-32768, 32767) if bias else (-128, 127)
                    step = spec.get("bias_step", 4096) if bias else spec.get("step", 48)
                    change = lambda value: min(high, max(low, value + draw.randint(-step, step)))
                    if isinstance(values[0], list):
                        region[key] = [[change(value) for value in row] for row in values]
                    else:
                        region[key] = [change(value) for value in values]
            weight_file.validate(result)
            self.sets[name] = result
        return self.sets[name]

    def active_at(self, c):
        current = self.banks[0]
        for entry in self.banks:
            if entry[0] <= c:
                current = entry
        return current

    def new_content(self, bank):
        identifier = len(self.snapshots)
        self.snapshots[identifier] = copy.deepcopy(self.contents[bank])
        self.content_ids[bank] = identifier

    def image_rows(self, bank, weights, regions):
        rows = []
        for layer in range(3):
            for number in regions:
                for phase in range(weight_image.PHASES):
                    word = weight_image.phase_word(layer, weights["regions"][number], phase)
                    for part in range(weight_image.EBR_COUNTS[layer]):
                        rows.append((weight_image.FIRST_EBR[layer] + part,
                                     weight_image.address(bank, number, phase),
                                     (word >> (36 * part)) & ((1 << 36) - 1)))
        return sorted(rows)

    # One EBR word of a bank written with the value it already holds.
    def rewrite_row(self, bank, ebr=3, region=5, phase=1):
        layer = 0 if ebr < 15 else (1 if ebr < 26 else 2)
        word = weight_image.phase_word(layer, self.contents[bank]["regions"][region], phase)
        part = ebr - weight_image.FIRST_EBR[layer]
        self.weight_rows.append((ebr, weight_image.address(bank, region, phase),
                                 (word >> (36 * part)) & ((1 << 36) - 1)))
        return len(self.weight_rows) - 1

    # A layer-3 weight of the old bank that a pair of crossing n reads, changed so that the frame
    # of n would differ if the pair read the new value. The latest phase that has such a weight
    # is taken, because the pair reads it last. Returns the row of the changed EBR word and a
    # rewrite of the same word of the new bank, a request of the same shape for timing.
    def in_flight_write(self, n, old, bank):
        if not 0 <= n < self.count or self.classes[n] != EXACT or self.link_state[n] != [OK] * 4 or n in self.played:
            raise ValueError("the in-flight crossing %d is not an exact crossing with every link good" % n)
        weights = self.snapshots[self.active_at(n)[2]]
        detail = crossing.crossing_detail(self.frames[n], [True] * 4, self.bunch(n), weights,
                                          orbit=self.orbit, tables=self.tables)
        before = self.model_frame(n, 15)
        regions = [detail["match"]["region"][slot] for slot in range(4) if detail["match"]["pair_valid"][slot]]
        first_ebr = weight_image.FIRST_EBR[2]
        for phase in (2, 1, 0):
            low, high = weight_image.PHASE_BOUNDS[2][phase], weight_image.PHASE_BOUNDS[2][phase + 1]
            for region in regions:
                for product in range(low, high):
                    part = 8 * (product - low) // 36
                    if 8 * (product - low) // 36 != (8 * (product - low) + 7) // 36:
                        continue
                    for delta in (64, -64, 120, -120):
                        changed = copy.deepcopy(weights)
                        row = changed["regions"][region]["w3"][product % 2]
                        row[product // 2] = min(127, max(-128, row[product // 2] + delta))
                        after = crossing.process_crossing(self.frames[n], [True] * 4, self.bunch(n), changed,
                                                          orbit=self.orbit, tables=self.tables)
                        if after == before:
                            continue
                        word = weight_image.phase_word(2, changed["regions"][region], phase) >> (36 * part)
                        self.contents[old]["regions"][region]["w3"] = copy.deepcopy(changed["regions"][region]["w3"])
                        self.new_content(old)
                        self.weight_rows.append((first_ebr + part, weight_image.address(old, region, phase),
                                                 word & ((1 << 36) - 1)))
                        print("plan.py: crossing %d is in flight across the swap, a pair of it reads region %d,"
                              " and product %d of layer 3 (phase %d, EBR %d) changed by %d changes its frame"
                              % (n, region, product, phase, first_ebr + part, delta))
                        return len(self.weight_rows) - 1, self.rewrite_row(bank, first_ebr + part, region, phase)
        raise ValueError("no pair of the in-flight crossing %d has a layer-3 weight that changes its frame" % n)

    def full_block(self, first, last):
        for c in range(max(0, first), min(self.count, last)):
            self.full_ok[c] = 0

    def quiet_window(self, first, last):
        self.quiet.append((first, last))

    def host_action(self, item):
        kind = item["kind"]
        c = item["crossing"]
        if kind == "trigger_reset":
            self.apply(item)
        elif kind == "account":
            # The counters are latched while no accept is in flight.
            self.host_command(c, kind)
            self.quiet_window(c - 1000, self.count)
        elif kind in ("start", "transport", "mdio", "controller_counts"):
            self.host_command(c, kind)
        elif kind == "access_in_flight":
            # The command times its access against the crossing edges, so no other stop may
            # lie between the command and its own stop.
            stop = item["stop_crossing"]
            stops = [event[0] for event in self.events if event[1].startswith("clock_stop") and event[0] <= stop]
            lengths = [event[2] for event in self.events if event[1] == "clock_stop" and event[0] == stop]
            if not lengths or lengths[0] < 10000000:
                raise ValueError("access_in_flight at crossing %d: no clock stop of 10 us or more at crossing %d"
                                 % (c, stop))
            if len(stops) > 1 and stops[-2] >= c or not c + 400 <= stop <= c + 4000:
                raise ValueError("access_in_flight at crossing %d: the stop at %d must follow 400 to 4,000 "
                                 "crossings later, with no stop between" % (c, stop))
            self.host_command(c, kind, [stop])
        elif kind == "reset_levels":
            # No bunch-counter reset reaches the spy run before the trigger reset, so the run is
            # still waiting for one, and acknowledged, when the reset comes.
            first, second = item["checks_ns"]
            lock_cycles = item.get("lock_cycles", 0)
            if item["cause"] == "trigger_reset":
                # The command follows the run requests, and the PLL may lock more slowly.
                lead = 1000 + lock_cycles
                self.bc_gap(c, c + lead)
                self.window(c - 20, c + lead + self.settings["restart_limit"], OUTAGE)
                self.host_command(c, kind, [0, 0, first, second, lock_cycles])
            elif item["cause"] == "clock_stop":
                if lock_cycles:
                    raise ValueError("reset_levels at crossing %d: a PLL lock time for a clock stop" % c)
                stop = item["stop_crossing"]
                lengths = [event[2] for event in self.events if event[1] == "clock_stop" and event[0] == stop]
                if not lengths or lengths[0] < (second + 4000) * 1000:
                    raise ValueError("reset_levels at crossing %d: no clock stop at crossing %d that outlasts the "
                                     "second check by 4 us" % (c, stop))
                if not c + 400 <= stop <= c + 2000:
                    raise ValueError("reset_levels at crossing %d: the stop at %d must follow 400 to 2,000 crossings "
                                     "later" % (c, stop))
                self.bc_gap(c, stop + 1)
                self.host_command(c, kind, [1, stop, first, second])
            else:
                raise ValueError("reset_levels at crossing %d: unknown cause %s" % (c, item["cause"]))
        elif kind == "power_on":
            self.host_command(c, kind, [self.rewrite_row(1)])
        elif kind == "ping":
            self.host_command(c, kind, [item.get("size", 56)])
        elif kind == "poll":
            self.host_command(c, kind, [item["until"], item.get("period_ns", 3000)])
        elif kind == "ppm":
            self.host_command(c, kind, [round(item["ppm"] * 1000)])
        elif kind == "rxc_stop":
            self.host_command(c, kind, [item["count"], item.get("seed", 1)])
        elif kind == "rx_reset":
            self.host_command(c, kind, [item["steps"]])
        elif kind == "host_reset":
            self.host_command(c, kind, [self.rewrite_row(1 - self.active_at(c)[1])])
        elif kind == "sender":
            self.host_command(c, kind, [item["value"]])
            if not item["value"]:
                self.full_block(c, item.get("until", self.count) + DRAIN_CROSSINGS)
        elif kind == "link_down":
            self.host_command(c, kind, [item["length"]])
            self.full_block(c, c + item["length"] + DRAIN_CROSSINGS)
        elif kind == "readout":
            margin = COMMAND_MARGIN["readout"]
            self.host_command(c, kind, [item["latency"], item.get("check_limits", 0)], c + margin)
            self.readout_change.append((c, margin, RECORD, item["latency"]))
            self.quiet_window(c, c + margin)
        elif kind == "readout_off":
            margin = COMMAND_MARGIN["readout_off"]
            self.host_command(c, kind, [], c + margin)
            self.readout_change.append((c, margin, NO_RECORD, None))
            self.quiet_window(c, c + margin)
        elif kind == "weight_load":
            bank = item["bank"]
            weights = self.weight_set(item.get("set", "default"))
            regions = item.get("regions", "all")
            regions = range(16) if regions == "all" else regions
            rows = self.image_rows(bank, weights, regions)
            refused = item.get("expect", "ok") == "refused"
            if refused:
                rows = rows[:1]
            elif bank == self.active_at(c)[1] or self.requested != self.active_at(c)[1]:
                raise ValueError("weight load at crossing %d into a live or armed bank" % c)
            self.host_command(c, kind, [len(self.weight_rows), len(rows), 2 if refused else 0])
            self.weight_rows += rows
            if not refused:
                for number in regions:
                    self.contents[bank]["regions"][number] = copy.deepcopy(weights["regions"][number])
                self.new_content(bank)
        elif kind == "weight_write":
            refused = item.get("expect", "ok") == "refused"
            self.host_command(c, kind, [self.rewrite_row(item.get("bank", 1)), 2 if refused else 0])
        elif kind == "bank_swap":
            bank = item["bank"]
            flags = (1 if item.get("refuse_write", 1) else 0) | (2 if item.get("withdraw", 0) else 0)
            row = self.rewrite_row(bank)
            self.requested = bank
            if "loss_at" in item:
                # The swap stays armed across the crossing-clock loss and acts at the first
                # bunch-counter reset after the restart, so every crossing after the stop has it.
                self.bc_gap(c, item["loss_at"] + 1)
                self.host_command(c, kind, [bank, 0, flags | 4, row])
                self.banks.append((item["loss_at"], bank, self.content_ids[bank]))
            else:
                reset = self.orbit_boundary(c + item.get("lead", 200))
                self.bc_gap(c, reset)
                self.host_command(c, kind, [bank, reset, flags, row])
                self.banks.append((first_crossing_of_swap(reset), bank, self.content_ids[bank]))
                print("plan.py: bank %d requested at crossing %d, bunch-counter reset at %d, first crossing %d"
                      % (bank, c, reset, first_crossing_of_swap(reset)))
            self.banks.sort()
        elif kind == "bank_swap_write":
            bank = item["bank"]
            old = self.active_at(c)[1]
            if bank == old or self.requested != old:
                raise ValueError("bank_swap_write at crossing %d needs bank %d live and nothing armed" % (c, 1 - bank))
            reset = self.orbit_boundary(c + item.get("lead", 400))
            self.bc_gap(c, reset)
            first = first_crossing_of_swap(reset)
            row, calibration = self.in_flight_write(first - 1, old, bank)
            self.requested = bank
            self.host_command(c, kind, [bank, reset, row, calibration])
            self.banks.append((first, bank, self.content_ids[bank]))
            self.banks.sort()
            print("plan.py: bank %d requested at crossing %d, bunch-counter reset at %d, first crossing %d,"
                  " bank %d written at its return" % (bank, c, reset, first, old))
        elif kind == "bank_wait":
            self.host_command(c, kind, [item["bank"], 0])
        elif kind == "bank_host_reset":
            if self.active_at(c)[1] != 1:
                raise ValueError("bank_host_reset at crossing %d needs bank 1 live" % c)
            reset = self.orbit_boundary(c + item.get("lead", 300))
            self.bc_gap(c, reset)
            self.requested = 0
            self.host_command(c, kind, [reset, self.rewrite_row(0)])
            self.banks.append((first_crossing_of_swap(reset), 0, self.content_ids[0]))
            self.banks.sort()
            print("plan.py: bank 0 requested at crossing %d with a host reset, bunch-counter reset at %d"
                  % (c, reset))
        elif kind == "spy_load":
            self.spy_loaded = item.get("loaded", 512)
            self.playback_frames(self.spy_loaded)
            self.host_command(c, kind, [item.get("mask", 15), self.spy_loaded])
        elif kind == "spy_run":
            start = item.get("start_bunch", 10)
            if not 8 <= start <= self.orbit - 8:
                raise ValueError("spy start bunch %d outside 8 to ORBIT - 8" % start)
            reset = self.orbit_boundary(c + item.get("lead", 1500))
            self.bc_gap(c, reset)
            mask = item.get("mask", 15)
            first = reset + 1 + start
            for entry in range(512):
                if first + entry < self.count:
                    self.played[first + entry] = (mask, entry)
                    for link in range(4):
                        if mask >> link & 1:
                            self.link_state[first + entry][link] = OK
            reads = item.get("read", 512)
            self.host_command(c, kind, [mask, start, reset, self.spy_loaded,
                                        reads | item.get("output_read", reads) << 16])
        elif kind == "trace":
            variant = item.get("variant", 1)
            reset = self.orbit_boundary(c + item.get("lead", 1500))
            self.bc_gap(c, reset)
            self.quiet_window(c, reset + 60)
            accepts = [reset + 40] if variant == 1 else [reset + 40, reset + 45]
            self.extra_accepts += accepts
            self.host_command(c, kind, [variant, item.get("pre_trigger", 512), reset, accepts[-1],
                                        item.get("read", 2048)])
        else:
            raise ValueError("unknown host command %s" % kind)

    # Frames of the playback memories: toy candidates, and bits 83:72 random because
    # playback bypasses the CRC and bunch checks.
    def playback_frames(self, loaded):
        sys.path.insert(0, os.path.join(ROOT, "model"))
        from generator import ToyGenerator
        toy = ToyGenerator(self.settings["seed"] + 1000, fake_rate=0.5)
        generated = toy.crossings(loaded, empty_fraction=0.1)
        for entry in range(loaded):
            candidates = generated[entry]["candidates"]
            for link in range(4):
                offset = 3 * link if link < 2 else 6 + 3 * (link - 2)
                frame = frames.encode_input_frame(candidates[offset:offset + 3], 0) & ((1 << 72) - 1)
                self.playback[entry][link] = frame | (self.draw.getrandbits(12) << 72)

    # Lock time-outs that the run must show: one for every refused attempt, and those of
    # stops long enough to let a whole attempt pass without a reference.
    def lock_timeouts(self):
        expected = sum(attempts for _, attempts in self.pll_refusals)
        cycle = LOCK_TIMEOUT_NS + PLL_RESET_NS
        for c, kind, length, _ in self.events:
            if not kind.startswith("clock_stop"):
                continue
            length_ns = length / 1000.0
            timeouts = int(length_ns // cycle)
            nearest = round(length_ns / cycle)
            if nearest > 0 and abs(length_ns - nearest * cycle) < 20000:
                raise ValueError("clock stop at crossing %d ends within 20 us of a lock time-out" % c)
            if timeouts and any(c - 100 <= refused <= c for refused, _ in self.pll_refusals):
                raise ValueError("refused PLL attempts at the stop of crossing %d, which times out on its own" % c)
            expected += timeouts
        return expected

    # ACCEPTS
    def accept_trains(self):
        for item in self.settings.get("accepts", []):
            if item["kind"] != "train":
                raise ValueError("unknown accept pattern %s" % item["kind"])
            c, count, spacing = item["crossing"], item["count"], item["spacing"]
            last = c + (count - 1) * spacing
            if spacing < 4:
                self.full_block(c, last + DRAIN_CROSSINGS)
            if item.get("gap_end"):
                for index in range(c, last + 1):
                    self.timing[index] &= ~4
            for index in range(count):
                self.timing[c + index * spacing] |= 4
                self.train_accepts.add(c + index * spacing)
                if item.get("gap_end"):
                    self.gap_end[c + index * spacing] = 1

    def settle_accepts(self):
        trains = self.train_accepts
        for first, last in self.quiet:
            for c in range(max(0, first), min(self.count, last)):
                if c in trains:
                    raise ValueError("accept train at crossing %d inside the quiet window %d to %d of a host command"
                                     % (c, first, last))
                self.timing[c] &= ~4
        for c in range(self.count):
            if self.classes[c] == OUTAGE:
                if c in trains:
                    raise ValueError("accept train at crossing %d inside an outage" % c)
                self.timing[c] &= ~4
        for c in self.extra_accepts:
            self.timing[c] |= 4
        changes = sorted(self.readout_change)
        state, latency = NO_RECORD, 100
        position = 0
        for c in range(self.count):
            while position < len(changes) and changes[position][0] <= c:
                state, latency = changes[position][2], changes[position][3] or latency
                position += 1
            self.latency[c] = latency
            self.readout_state[c] = state
        # A trigger reset or clock loss may discard accepts waiting in the builder.
        for c in range(1, self.count):
            if self.classes[c] == OUTAGE and self.classes[c - 1] != OUTAGE:
                for before in range(max(0, c - 120), c):
                    if self.readout_state[before] == RECORD:
                        self.readout_state[before] = EITHER_RECORD

    def ring_complete(self, c):
        triggered = c + 1 - self.latency[c]
        return all(0 <= n < self.count and self.classes[n] == EXACT for n in (c, triggered - 1, triggered, triggered + 1))

    def info_word(self, c):
        word = 0
        for link in range(4):
            word |= self.link_state[c][link] << (2 * link)
        word |= self.readout_state[c] << 8
        word |= (self.latency[c] & 0x1FF) << 10
        if c in self.played:
            mask, entry = self.played[c]
            word |= 1 << 19 | mask << 20 | entry << 24
        if self.full_ok[c] and self.readout_state[c] == RECORD:
            word |= 1 << 36
        word |= self.gap_end[c] << 37
        if self.ring_complete(c):
            word |= 1 << 38
        return word

    # EXPECTED FRAMES
    def model_frame(self, c, mask):
        sent = list(self.frames[c])
        if c in self.played:
            played_mask, entry = self.played[c]
            for link in range(4):
                if played_mask >> link & 1:
                    candidates = frames.decode_input_frame(self.playback[entry][link])[0]
                    sent[link] = frames.encode_input_frame(candidates, self.bunch(c))
                    mask |= 1 << link
        content = self.active_at(c)[2]
        key = (tuple(sent), mask, self.bunch(c), content)
        if key not in self.cache:
            ok = [bool(mask >> link & 1) for link in range(4)]
            self.cache[key] = crossing.process_crossing(sent, ok, self.bunch(c), self.snapshots[content],
                                                        orbit=self.orbit, tables=self.tables)
        return self.cache[key]

    def alternatives(self, c):
        bunch = self.bunch(c)
        sync = frames.sync_frame(frames.OUTPUT_LANES)
        kind = self.classes[c]
        if kind == IGNORE:
            return []
        if bunch == self.orbit - 1:
            return [(SYNC, 0, sync)]
        if kind != EXACT:
            result = [(SYNC, 0, sync),
                      (ZERO, 0, crossing.output_frame([0] * 4, bunch, self.orbit, True, False))]
            if self.sending(c):
                result += [(DATA, mask, self.model_frame(c, mask)) for mask in range(16)]
            return result
        masks = [0]
        for link in range(4):
            state = self.link_state[c][link]
            if state == OK:
                masks = [mask | 1 << link for mask in masks]
            elif state == EITHER:
                masks = masks + [mask | 1 << link for mask in masks]
        return [(DATA, mask, self.model_frame(c, mask)) for mask in masks]

    # Checked crossings among the first 300 after each swap whose frame differs between the
    # two banks, so a swap one crossing early or late cannot pass unseen.
    def swap_report(self):
        for index in range(1, len(self.banks)):
            first, bank, content = self.banks[index]
            previous = self.banks[index - 1][2]
            differing = 0
            checked = [c for c in range(first, self.count) if self.classes[c] == EXACT][:300]
            for c in checked:
                new = self.model_frame(c, 15)
                self.banks[index] = (first, bank, previous)
                old = self.model_frame(c, 15)
                self.banks[index] = (first, bank, content)
                differing += new != old
            edges = []
            for c in (first - 1, first):
                self.banks[index] = (c, bank, content)
                new = self.model_frame(c, 15)
                self.banks[index] = (c, bank, previous)
                old = self.model_frame(c, 15)
                self.banks[index] = (first, bank, content)
                edges.append("yes" if new != old and self.classes[c] == EXACT else "no")
            print("plan.py: swap to bank %d at crossing %d, %d of the next %d checked crossings tell the banks apart"
                  " (the crossing before: %s, the first: %s)" % (bank, first, differing, len(checked), edges[0], edges[1]))
            if differing == 0 and first < self.count:
                raise ValueError("the swap at crossing %d changes no checked frame" % first)
            if self.settings.get("exact_swap_edges") and self.classes[first] == EXACT and edges != ["yes", "yes"]:
                raise ValueError("the crossings on either side of the swap at %d do not tell the banks apart" % first)

    # OUTPUT FILES
    def write(self, out):
        os.makedirs(out, exist_ok=True)
        settings = self.settings
        lanes = settings.get("lanes", {})
        skew_low, skew_high = lanes.get("skew_ps", [0, 0])
        link_skew = lanes.get("link_skew_ps", [0, 0, 0, 0])

        values = [self.count, self.orbit, self.first_bc_reset, settings["input_nominal_ps"],
                  settings.get("timing_output_ps", 3000), settings.get("reference_skew_ps", 0),
                  settings.get("oscillator_ps", 40001), settings.get("latency_ps", 400000),
                  settings.get("latency_tolerance_ps", 300), settings.get("phase_tolerance_ps", 60),
                  settings.get("window_bits", 24), self.count_check,
                  settings.get("reference_jitter_ps", 0), settings.get("divided_phase_starts", 0)]
        write_words(os.path.join(out, "settings.hex"), values)

        values = []
        for lane in range(LANES):
            values += [link_skew[lane // 7] + self.draw.randint(skew_low, skew_high),
                       lanes.get("drift_ps", 0), lanes.get("drift_period", 200),
                       self.draw.randint(0, 999)]
        write_words(os.path.join(out, "lanes.hex"), values)

        codes = {"clock_stop": 2, "clock_stop_optional": 3, "reference_skew": 4,
                 "expect_locked": 5}
        values = []
        for c, kind, first, second in sorted(self.events, key=lambda item: (item[0], item[1] != "reference_skew")):
            values += [c, codes[kind], first, second]
        write_words(os.path.join(out, "events.hex"), values + [self.count, 0, 0, 0])

        values = []
        for link in range(4):
            values += [self.counts["crc_errors"][link], self.counts["bunch_errors"][link]]
        write_words(os.path.join(out, "counts.hex"), values)

        with open(os.path.join(out, "sender.hex"), "w") as handle:
            for c in range(self.count):
                for link in range(4):
                    word = (self.shifts[c][link] << 88) | (self.modes[c][link] << 86) | self.frames[c][link]
                    handle.write("%024x\n" % word)

        with open(os.path.join(out, "timing.hex"), "w") as handle:
            for c in range(self.count):
                handle.write("%x\n" % self.timing[c])

        values = [self.expected_timeouts, len(self.pll_refusals)]
        for c, attempts in sorted(self.pll_refusals):
            values += [c, attempts]
        write_words(os.path.join(out, "pll_faults.hex"), values)

        rows = sorted(self.host, key=lambda item: item[0])
        with open(os.path.join(out, "host.hex"), "w") as handle:
            for c, code, values, deadline in rows:
                for value in [c, code] + values + [deadline]:
                    handle.write("%016x\n" % (value & (1 << 64) - 1))
            handle.write("%016x\n%016x\n" % (0, 0))
        with open(os.path.join(out, "weights.hex"), "w") as handle:
            for ebr, address, word in self.weight_rows:
                handle.write("%016x\n" % (ebr << 48 | address << 36 | word))
            if not self.weight_rows:
                handle.write("%016x\n" % 0)
        with open(os.path.join(out, "playback.hex"), "w") as handle:
            for entry in range(512):
                for link in range(4):
                    handle.write("%021x\n" % self.playback[entry][link])
        with open(os.path.join(out, "crossing_info.hex"), "w") as handle:
            for c in range(self.count):
                handle.write("%016x\n" % self.info_word(c))

        return self.write_expected(out)

    # The steps of a split sweep differ only in their events and host commands, which the
    # expected frames never read, so the first step to finish a plan leaves its expected frames
    # in TOPTB_PLAN_CACHE under a digest of everything they are made from, and the other steps
    # copy them. Every other step would spend minutes on the same frames.
    def write_expected(self, out):
        folder = os.environ.get("TOPTB_PLAN_CACHE")
        if not folder:
            return self.expected_frames(out)
        os.makedirs(folder, exist_ok=True)
        entry = os.path.join(folder, self.expected_digest())
        names = ("expect_index.hex", "expect_frames.hex", "expect_count")
        with open(entry + ".lock", "w") as lock:
            fcntl.flock(lock, fcntl.LOCK_EX)
            if all(os.path.exists(entry + "." + name) for name in names):
                for name in names[:2]:
                    shutil.copyfile(entry + "." + name, os.path.join(out, name))
                with open(entry + ".expect_count") as handle:
                    return int(handle.read())
            first = self.expected_frames(out)
            for name in names[:2]:
                shutil.copyfile(os.path.join(out, name), entry + "." + name + ".part")
                os.replace(entry + "." + name + ".part", entry + "." + name)
            with open(entry + ".expect_count", "w") as handle:
                handle.write("%d\n" % first)
            return first

    def expected_digest(self):
        settings = copy.deepcopy(self.settings)
        for item in settings.get("events", []):
            if item["kind"] == "reference_sweep":
                item["skews_ps"] = len(item["skews_ps"])
                item.pop("board_setting", None)
        digest = hashlib.sha256(json.dumps([settings, self.corrupt], sort_keys=True).encode())
        sources = [os.path.abspath(__file__)] + ([settings["weights"]] if "weights" in settings else [])
        for folder, _, files in sorted(os.walk(os.path.join(ROOT, "model"))):
            sources += [os.path.join(folder, name) for name in sorted(files) if name.endswith((".py", ".json"))]
        for path in sources:
            with open(path, "rb") as handle:
                digest.update(path.encode() + handle.read())
        return digest.hexdigest()

    def expected_frames(self, out):
        first = 0
        with open(os.path.join(out, "expect_index.hex"), "w") as index_file, \
                open(os.path.join(out, "expect_frames.hex"), "w") as frame_file:
            for c in range(self.count):
                alternatives = self.alternatives(c)
                for kind, mask, frame in alternatives:
                    if c == self.corrupt:
                        frame ^= 1 << 40
                    frame_file.write("%038x\n" % ((kind << 148) | (mask << 144) | frame))
                group = self.groups[c]
                word = ((group << 36) | (self.group_fixed[group] << 35) | (self.classes[c] << 32)
                        | (len(alternatives) << 24) | first)
                index_file.write("%012x\n" % word)
                first += len(alternatives)
            if first == 0:
                frame_file.write("%038x\n" % 0)

        return first


def write_words(path, values):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%016x\n" % (value & (1 << 64) - 1))


ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
DEFAULT_WEIGHTS = os.path.join(ROOT, "model", "weights", "default.json")


def main(argv=None):
    parser = argparse.ArgumentParser(prog="plan.py")
    parser.add_argument("scenario")
    parser.add_argument("out")
    parser.add_argument("--corrupt", type=int, default=-1)
    parser.add_argument("--step", type=int, help="keep only this step of a reference sweep")
    args = parser.parse_args(argv)

    with open(args.scenario) as handle:
        settings = json.load(handle)
    for name in ("orbit", "seed", "crossings", "first_bc_reset", "check_from", "path_limit",
                 "relock_limit", "restart_limit", "input_nominal_ps"):
        if name not in settings:
            print("plan.py: %s: missing setting %s" % (args.scenario, name), file=sys.stderr)
            return 1

    if args.step is not None:
        for item in settings.get("events", []):
            if item["kind"] == "reference_sweep":
                if not 0 <= args.step < len(item["skews_ps"]):
                    print("plan.py: step %d outside the sweep" % args.step, file=sys.stderr)
                    return 1
                item["skews_ps"] = [item["skews_ps"][args.step]]
    plan = Plan(settings, args.corrupt)
    plan.traffic()
    plan.window(0, settings["check_from"], IGNORE)
    plan.window(settings["check_from"], plan.first_bc_reset + 1 + settings["path_limit"], TRANSITION)
    try:
        for item in settings.get("events", []):
            plan.apply(item)
        for item in sorted(settings.get("host", []), key=lambda entry: entry["crossing"]):
            plan.host_action(item)
        plan.accept_trains()
        plan.settle_accepts()
        plan.swap_report()
        plan.expected_timeouts = plan.lock_timeouts()
    except (KeyError, ValueError) as error:
        print("plan.py: %s: %s" % (args.scenario, error), file=sys.stderr)
        return 1
    alternatives = plan.write(args.out)
    checked = sum(1 for kind in plan.classes if kind != IGNORE)
    print("plan.py: %s: %d crossings, %d checked, %d expected frames"
          % (args.out, plan.count, checked, alternatives))
    return 0


if __name__ == "__main__":
    sys.exit(main())
