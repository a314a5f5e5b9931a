# ============================================================================
# power_edges.py: power window edges from the bench's printed events
# ============================================================================
"""Place the edges of the power windows on the events that the netlist bench
prints (ACTIVITY lines) in its runs without a record, and write the stop time
of every record and the span of every window."""

import argparse
import re
import sys

EVENT = re.compile(r"^ACTIVITY (\w+) (\w+) at ([0-9.]+) ns, cycle (\d+)(?:, result frame (\d+) cycles (\d+))?$")


def fail(message):
    sys.exit(f"POWER EDGES FAIL: {message}")


def read_events(path):
    events = []
    passed = False
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            if line == "BENCH PASS":
                passed = True
            if not line.startswith("ACTIVITY "):
                continue
            match = EVENT.match(line)
            if not match:
                fail(f"{path}: unparsed line '{line}'")
            subject, verb, time_ns, cycle, frame, cycles = match.groups()
            events.append({"what": f"{subject} {verb}", "ns": float(time_ns), "cycle": int(cycle),
                           "frame": None if frame is None else int(frame),
                           "cycles": None if cycles is None else int(cycles)})
    if not passed:
        fail(f"{path}: the run did not end with BENCH PASS")
    if not events or events[-1]["what"] != "run ends":
        fail(f"{path}: no 'run ends' line")
    return events


def pick(events, what):
    return [event for event in events if event["what"] == what]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--workload", required=True, help="events of the workload run")
    parser.add_argument("--irq", required=True, help="events of the irq run")
    parser.add_argument("--period", type=float, required=True, help="core clock period in ns")
    parser.add_argument("--frame", type=int, default=2, help="frame whose decode is the decode window")
    parser.add_argument("--settle", type=int, default=32, help="cycles after the host's last event")
    parser.add_argument("--edges", required=True)
    parser.add_argument("--windows", required=True)
    args = parser.parse_args()
    period = args.period

    # Records stop a quarter period after a rising clock edge, where no edge
    # of the chip's clocks or the bench's launches falls, so each window holds
    # the events of whole core cycles.
    def stop_after(event_ns, cycles_before=0):
        return event_ns - cycles_before * period + period / 4

    # ------------------------------------------------------------------------
    # Decode and frame windows of the workload
    # ------------------------------------------------------------------------
    workload = read_events(args.workload)
    rises = pick(workload, "irq rises")
    falls = pick(workload, "irq falls")
    fval_falls = pick(workload, "fval falls")
    frame = args.frame
    if frame < 1 or len(rises) < frame + 1 or len(falls) < frame or len(fval_falls) < frame:
        fail(f"workload: frame {frame} and the next need {frame + 1} interrupts, "
             f"{len(rises)} seen, and {frame} pix_fval falls, {len(fval_falls)} seen")
    rise = rises[frame - 1]
    fall = falls[frame - 1]
    following = rises[frame]
    if fall["frame"] != frame or not fall["cycles"]:
        fail(f"workload: interrupt fall {frame} carries frame {fall['frame']} and CYCLES {fall['cycles']}")
    start_cycle = rise["cycle"] - fall["cycles"]
    handover = start_cycle - fval_falls[frame - 1]["cycle"]
    if handover <= 0:
        fail(f"workload: the back end starts {handover} cycles after pix_fval of frame {frame} falls")

    # ------------------------------------------------------------------------
    # Idle window of the irq run
    # ------------------------------------------------------------------------
    # The window starts a few cycles after the last event of the host or the
    # sensor's frame signal, and its record is the whole run, so it ends
    # where the run ends. Its stop is placed from the last interrupt fall,
    # which lies on a rising clock edge.
    irq = read_events(args.irq)
    end = irq[-1]
    busy = [event for event in irq if event["what"] in
            ("fval rises", "fval falls", "select rises", "select falls", "reset ends", "irq rises", "irq falls")]
    last_fall = pick(irq, "irq falls")
    if not last_fall:
        fail("irq: no interrupt fall")
    reference = last_fall[-1]
    idle_start = max(event["cycle"] for event in busy) + args.settle
    idle_stop = stop_after(reference["ns"], reference["cycle"] - idle_start)
    if end["cycle"] - idle_start < 1000:
        fail(f"irq: only {end['cycle'] - idle_start} cycles from the last event of the host to the run's end")
    sensor = [event for event in irq if event["what"] in ("sensor starts", "sensor stops")]
    blanking = bool(sensor) and sensor[-1]["what"] == "sensor starts"

    # ------------------------------------------------------------------------
    # Records and windows
    # ------------------------------------------------------------------------
    records = [
        ("decode_start", "workload", stop_after(rise["ns"], fall["cycles"]), start_cycle,
         f"interrupt of frame {frame} less its CYCLES ({fall['cycles']})"),
        ("decode_end", "workload", stop_after(rise["ns"]), rise["cycle"], f"interrupt of frame {frame}"),
        ("frame_end", "workload", stop_after(following["ns"]), following["cycle"], f"interrupt of frame {frame + 1}"),
        ("idle_start", "irq", idle_stop, idle_start, f"last event of the host and {args.settle} cycles"),
    ]
    with open(args.edges, "w") as edges:
        edges.write("record\trun\tstop_ns\tcycle\trule\n")
        for name, run, stop_ns, cycle, rule in records:
            edges.write(f"{name}\t{run}\t{stop_ns:.3f}\t{cycle}\t{rule}\n")

    workload_end = workload[-1]
    windows = [
        ("whole", "workload", "", "workload", 0, workload_end["cycle"], 0.0, workload_end["ns"]),
        ("decode", "workload", "decode_start", "decode_end", start_cycle, rise["cycle"],
         stop_after(rise["ns"], fall["cycles"]), stop_after(rise["ns"])),
        ("frame", "workload", "decode_end", "frame_end", rise["cycle"], following["cycle"],
         stop_after(rise["ns"]), stop_after(following["ns"])),
        ("idle", "irq", "idle_start", "irq", idle_start, end["cycle"], idle_stop, end["ns"]),
    ]
    with open(args.windows, "w") as table:
        table.write("window\trun\tstart_record\tend_record\tstart_cycle\tend_cycle\tcycles\tstart_ns\tend_ns\n")
        for name, run, first, last, first_cycle, last_cycle, first_ns, last_ns in windows:
            if last_cycle <= first_cycle or last_ns <= first_ns:
                fail(f"window {name} ends at cycle {last_cycle}, not after its start at cycle {first_cycle}")
            table.write(f"{name}\t{run}\t{first or '-'}\t{last}\t{first_cycle}\t{last_cycle}\t"
                        f"{last_cycle - first_cycle}\t{first_ns:.3f}\t{last_ns:.3f}\n")

    print(f"Edges: decode of frame {frame} from cycle {start_cycle} ({handover} cycles after pix_fval fell) "
          f"to {rise['cycle']}, {fall['cycles']} cycles")
    print(f"Edges: frame {frame} to {frame + 1} from cycle {rise['cycle']} to {following['cycle']}, "
          f"{following['cycle'] - rise['cycle']} cycles")
    print(f"Edges: idle from cycle {idle_start} to the irq run's end at {end['cycle']}, "
          f"{end['cycle'] - idle_start} cycles" + (", sensor in its frame blanking" if blanking else ""))
    print("POWER EDGES DONE")


if __name__ == "__main__":
    main()
