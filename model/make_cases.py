#!/usr/bin/env python3
# Test case generator

import argparse
import bisect
import os
import sys

import ha_model as model

BYPASS = model.CONTROL_BYPASS
SYSTEM_60HZ = model.CONTROL_SYSTEM_60HZ

# Fundamentals of the bypass stream, in cycles per 1,536 samples
BYPASS_CYCLES_50HZ = 10
BYPASS_CYCLES_60HZ = 12

# Largest run drafted while looking for the windows that end a run
DRAFT_INSTANTS = 60000

# Voltages near full scale on three phases and a fourth line, currents lagging
VOLTAGES = (
    (56000, 0.0), (55000, -1 / 3), (54000, 1 / 3), (50000, -1 / 6),
)
CURRENTS = (
    (24000, -30 / 360), (20000, -1 / 3 - 45 / 360), (16000, 1 / 3 - 10 / 360), (8000, -1 / 6 - 60 / 360),
)


def fll_channel(control):
    return (control >> 2) & 3


def channel_components(voltage_parts, current_parts):
    """Per channel, up to four (amplitude, multiple of the fundamental, phase in turns) components."""
    channels = []
    for amplitude, turns in VOLTAGES:
        channels.append([(amplitude, 1, turns)] + [(a, m, m * turns) for a, m in voltage_parts])
    for amplitude, turns in CURRENTS:
        scale = amplitude / CURRENTS[0][0]
        channels.append([(amplitude, 1, turns)]
                        + [(model.round_half_away(a * scale), m, m * turns) for a, m in current_parts])
    return channels


def increments(channels, fundamental):
    """Phase increments for a fundamental given as a function of the multiple."""
    words = []
    amplitudes = []
    for components in channels:
        padded = components + [(0, 0, 0.0)] * (4 - len(components))
        for amplitude, multiple, _ in padded:
            amplitudes.append(amplitude)
            words.append(fundamental(multiple) if amplitude else 0)
    return amplitudes, words


def phases(channels, fundamental):
    # Start every component one sample before its zero phase, so that the
    # watched channel crosses zero upward at instant 1 and the loop starts early
    words = []
    for components in channels:
        padded = components + [(0, 0, 0.0)] * (4 - len(components))
        for amplitude, multiple, turns in padded:
            if not amplitude:
                words.append(0)
                continue
            words.append((model.round_half_away(turns * 2 ** 32) - fundamental(multiple)) % 2 ** 32)
    return words


def at_hertz(hertz):
    return lambda multiple: model.frequency_increment(multiple * hertz)


def at_cycles(cycles):
    return lambda multiple: model.round_half_away(multiple * cycles * 2 ** 32 / model.WINDOW) % 2 ** 32


def stimulus(segments, channels, instants):
    """Stimulus from (first instant, control, fundamental) segments.

    The first instant may be an (instant, channel) pair for a segment that starts within an instant.
    """
    built = []
    for first, control, fundamental in segments:
        first, channel = first if isinstance(first, tuple) else (first, 0)
        amplitudes, words = increments(channels, fundamental)
        built.append(model.Segment(first, control, amplitudes, words, channel))
    return model.Stimulus(instants, phases(channels, segments[0][2]), built)


def shifted(channels, fll):
    # Rotate the voltage set so the watched channel gets the zero-phase start
    voltages = channels[:4]
    return voltages[4 - fll:] + voltages[:4 - fll] + channels[4:] if fll else channels


def until(stimulus_, goal, progress):
    """Cut a drafted stimulus just after the window that goal picks."""
    windows, _ = model.run_windows(stimulus_)
    index = goal(windows)
    if index is None:
        raise SystemExit("the draft of %d instants is too short" % stimulus_.instants)
    stimulus_.instants = windows[index].instant + 1
    progress("  cut at instant %d after window %d" % (stimulus_.instants, index))
    return stimulus_


def nth_clean(count):
    def goal(windows):
        found = 0
        for index, window in enumerate(windows):
            if window.clean:
                found += 1
                if found == count:
                    return index
        return None
    return goal


def nth_window(count):
    def goal(windows):
        return count - 1 if len(windows) >= count else None
    return goal


def first_invalid_after(instant):
    def goal(windows):
        for index, window in enumerate(windows):
            if window.instant >= instant and not window.clean:
                return index
        return None
    return goal


# Runs

def workload(progress):
    channels = channel_components([(2400, 3), (2000, 5), (1400, 7)], [(3000, 5), (1500, 7), (1200, 3.5)])
    # Stop after two windows, which close before the loop locks, to keep the run short
    draft = stimulus([(0, 0, at_hertz(50))], channels, DRAFT_INSTANTS)
    return until(draft, nth_window(2), progress)


def system60(progress):
    control = SYSTEM_60HZ | (1 << 2)
    channels = shifted(channel_components([(2000, 3), (1500, 5), (600, 11)], [(2500, 3), (2000, 7), (800, 13)]),
                       fll_channel(control))
    # Clip V3 at full scale, so that the interpolators' output saturates on both signs
    _, multiple, turns = channels[2][0]
    channels[2] = [(65535, multiple, turns), (6000, multiple, turns)] + channels[2][1:3]
    draft = stimulus([(0, control, at_hertz(60))], channels, DRAFT_INSTANTS)
    return until(draft, nth_window(1), progress)


def bypass(progress):
    channels = channel_components([(2400, 3), (2000, 5), (1400, 7)], [(3000, 5), (1500, 7), (1200, 3.5)])
    # Window 11 is the first report window. The register run makes window 0
    # not clean, which moves its report window to window 12.
    windows = 13
    return stimulus([(0, BYPASS, at_cycles(BYPASS_CYCLES_50HZ))], channels,
                    model.WINDOW + (windows - 1) * model.HOP)


def fll_step(progress):
    channels = channel_components([(2400, 3), (2000, 5), (1400, 7)], [(3000, 5), (1500, 7), (1200, 3.5)])

    # Step the fundamental while the first count runs, so that the loop's first step lands mid-window.
    # The third window holds the rounds that the bench halts while the first waits for the FFT.
    up = 4000
    segments = [(0, 0, at_hertz(49.5)), (up, 0, at_hertz(50.5))]
    draft = stimulus(segments, channels, DRAFT_INSTANTS)
    return until(draft, nth_window(3), progress)


def settings(progress):
    channels = channel_components([(2400, 3), (2000, 5)], [(3000, 5), (1200, 3.5)])
    # Drive V2 past full scale with a second fundamental component, so that its
    # peaks saturate at the input and in the bypass rounding, on both signs
    _, multiple, turns = channels[1][0]
    channels[1] = [(65535, multiple, turns), (6000, multiple, turns)] + channels[1][1:]
    # The change to 60 Hz in bypass falls on a hop boundary and is followed by
    # a whole clean window, so that its records depend on taking the new system
    # at the first sample of the new configuration number.
    #
    # The last change comes just before the channel 7 sample that closes the
    # last window, so that this one sample of the new number completes it and
    # the window takes its system from that sample.
    last = 2200 + model.WINDOW + 2 * model.HOP
    segments = [
        (0, BYPASS, at_cycles(BYPASS_CYCLES_50HZ)),
        (model.HOP, BYPASS | SYSTEM_60HZ, at_cycles(BYPASS_CYCLES_60HZ)),
        (1700, SYSTEM_60HZ, at_hertz(60)),
        (2200, BYPASS, at_cycles(BYPASS_CYCLES_50HZ)),
        ((last - 1, 7), BYPASS | SYSTEM_60HZ, at_cycles(BYPASS_CYCLES_50HZ)),
    ]
    return stimulus(segments, channels, last)


def plain_bypass(progress):
    channels = channel_components([(2400, 3), (2000, 5)], [(3000, 5), (1200, 3.5)])
    return stimulus([(0, BYPASS, at_cycles(BYPASS_CYCLES_50HZ))], channels, 3072)


def plain_interpolated(progress):
    channels = channel_components([(2400, 3), (2000, 5)], [(3000, 5), (1200, 3.5)])
    return stimulus([(0, 0, at_hertz(50))], channels, 4096)


RUNS = (
    ("workload", workload, True),
    ("system60", system60, True),
    ("bypass", bypass, True),
    ("fll_step", fll_step, True),
    ("settings", settings, True),
    ("reset_acq", plain_bypass, False),
    ("reset_core", plain_bypass, False),
    ("reset_axi", plain_bypass, False),
    ("axi", plain_interpolated, False),
)


# Tables

def write_tables(directory, progress):
    model.write_hex(os.path.join(directory, "sine_table.hex"), model.sine_table(), 4)
    cosine, sine = model.twiddle_table()
    model.write_hex(os.path.join(directory, "twiddle_table.hex"),
                    [((s & 0xFFFF) << 16) | (c & 0xFFFF) for c, s in zip(cosine, sine)], 8)
    model.write_hex(os.path.join(directory, "coefficient_table.hex"),
                    [h & 0xFFFF for h in model.coefficient_table()], 8)
    progress("tables written")


def estimated_cycles(stimulus_, acquisition, windows):
    # Count 8 cycles a sample instant, 130 a round and 700 a control change on the input side,
    # then queue each window's four transforms (4,939 clk_core cycles each) and its records
    core = 9.864 / 10.172
    round_instants = [instant for instant, _, _ in acquisition.rounds]
    changes = [b.first for a, b in zip(stimulus_.segments, stimulus_.segments[1:]) if a.control != b.control]

    def input_time(instant):
        return (8 * (instant + 1) + 130 * bisect.bisect_right(round_instants, instant)
                + 700 * bisect.bisect_right(changes, instant))

    finish = 0.0
    for window in windows:
        finish = max(finish, input_time(window.instant)) + 4 * 4939 * core
    records = 1208 * core if windows else 0
    return int(max(input_time(stimulus_.instants - 1), finish + records))


def write_run(directory, name, builder, compare, progress):
    progress("%s:" % name)
    stimulus_ = builder(progress)
    model.write_hex(os.path.join(directory, name + ".stimulus.hex"), stimulus_.words(), 8)
    windows, acquisition = model.run_windows(stimulus_)
    summary = {
        "run": name,
        "instants": stimulus_.instants,
        "rounds": len(acquisition.rounds),
        "cycles": estimated_cycles(stimulus_, acquisition, windows),
        "windows": len(windows) if compare else 0,
        "clean": sum(w.clean for w in windows) if compare else 0,
        "report": sum(w.report for w in windows) if compare else 0,
    }
    if compare:
        records = []
        for window in windows:
            records += window.records()
        model.write_hex(os.path.join(directory, name + ".windows.hex"),
                        [len(windows)] + [w.instant for w in windows], 8)
        model.write_hex(os.path.join(directory, name + ".records.hex"), records, 16)
    progress("  %(instants)d instants, %(rounds)d rounds, about %(cycles)d clk_acq cycles, "
             "%(windows)d windows checked (%(clean)d clean, %(report)d reported)" % summary)
    return summary


def main(arguments=None):
    parser = argparse.ArgumentParser(description="Write the tables, stimuli and expected records.")
    parser.add_argument("--output", default=model.CASES, help="directory for the generated files")
    parser.add_argument("runs", nargs="*", help="runs to write (all by default)")
    options = parser.parse_args(arguments)

    def progress(text):
        print(text, flush=True)

    known = [name for name, _, _ in RUNS]
    unknown = [name for name in options.runs if name not in known]
    if unknown:
        parser.error("unknown run %s, choose from %s" % (", ".join(unknown), ", ".join(known)))

    os.makedirs(options.output, exist_ok=True)
    write_tables(options.output, progress)
    for name, builder, compare in RUNS:
        if not options.runs or name in options.runs:
            write_run(options.output, name, builder, compare, progress)
    return 0


if __name__ == "__main__":
    sys.exit(main())
