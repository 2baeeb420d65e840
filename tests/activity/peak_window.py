#!/usr/bin/env python3
import argparse
import re
import sys

WINDOW_FIGURES = ("peak_from_ns", "peak_to_ns", "peak_cycles", "peak_node_returns_per_cycle", "peak_culling_hits")
FIGURE = re.compile(r"^FIGURE (\w+) (\S+)\s*$")


def read_window(log_path):
    figures = {}
    last_line = ""
    with open(log_path) as log:
        for line in log:
            if line.strip():
                last_line = line.strip()
            match = FIGURE.match(line)
            if match and match.group(1) in WINDOW_FIGURES:
                try:
                    figures[match.group(1)] = float(match.group(2))
                except ValueError:
                    raise SystemExit(f"{log_path}: unreadable figure line: {line.strip()}")
    missing = [name for name in WINDOW_FIGURES if name not in figures]
    if missing:
        raise SystemExit(f"{log_path}: no figure {' or '.join(missing)}")
    if last_line != "BENCH PASS":
        raise SystemExit(f"{log_path}: the run did not pass (last line: {last_line})")
    start, end = figures["peak_from_ns"], figures["peak_to_ns"]
    if not 0 < start < end:
        raise SystemExit(f"{log_path}: window {start} to {end} ns is empty")
    if figures["peak_node_returns_per_cycle"] < 4.0 or figures["peak_culling_hits"] < 1:
        raise SystemExit(f"{log_path}: window of {figures['peak_node_returns_per_cycle']} node returns per cycle "
                         f"and {figures['peak_culling_hits']:.0f} culling hit returns is not at full rate")
    return figures


# The trace starts at the window's first edge and ends with the simulator's dump-off block, in which
# every signal turns unknown. That block and all after it are left out.
def cut_trace(trace_path, output_path, start_ns, end_ns, comment):
    signals = 0
    bits = 0
    first_time = None
    last_time = None
    in_header = True
    with open(trace_path) as trace, open(output_path, "w") as output:
        output.write(f"$comment {comment} $end\n")
        for line in trace:
            if in_header:
                fields = line.split()
                if fields[:1] == ["$var"]:
                    signals += 1
                    bits += int(fields[2])
                if fields[:1] == ["$enddefinitions"]:
                    in_header = False
                output.write(line)
                continue
            if line.startswith("$dumpoff"):
                break
            if line.startswith("#"):
                time_ps = int(line[1:])
                if time_ps > round(end_ns * 1000):
                    break
                if first_time is None:
                    first_time = time_ps
                last_time = time_ps
            output.write(line)
    if signals == 0 or first_time is None:
        raise SystemExit(f"{trace_path}: no signals or no value changes")
    if first_time != round(start_ns * 1000):
        raise SystemExit(f"{trace_path}: trace starts at {first_time} ps, the window at {start_ns} ns")
    return signals, bits, first_time, last_time


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log", help="output of the workload run")
    parser.add_argument("--plusargs", action="store_true", help="print the window as trace plusargs")
    parser.add_argument("--same-as", help="another run's output, whose window must be the same")
    parser.add_argument("--trace", help="trace of the window to cut")
    parser.add_argument("--output", help="trace file to write")
    parser.add_argument("--summary", help="one-line summary to write")
    arguments = parser.parse_args()

    figures = read_window(arguments.log)
    if arguments.same_as and read_window(arguments.same_as) != figures:
        raise SystemExit(f"{arguments.log} and {arguments.same_as} give different windows")
    start, end = figures["peak_from_ns"], figures["peak_to_ns"]
    if arguments.plusargs:
        print(f"+trace_from_ns={start:.3f} +trace_to_ns={end:.3f}")
    if arguments.trace:
        window = (f"peak window {start:.3f} to {end:.3f} ns ({figures['peak_cycles']:.0f} cycles), "
                  f"{figures['peak_node_returns_per_cycle']:.3f} node returns per cycle, "
                  f"culling hit returns {figures['peak_culling_hits']:.0f}")
        signals, bits, first_time, last_time = cut_trace(arguments.trace, arguments.output, start, end, window)
        summary = (f"peak activity: {window}, {signals} signals ({bits} bits), "
                   f"value changes from {first_time} to {last_time} ps, in {arguments.output}")
        print(summary)
        if arguments.summary:
            with open(arguments.summary, "w") as summary_file:
                summary_file.write(summary + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
