#!/usr/bin/env python3
import re
import sys

SCOPE = ("workload_trace", "bench", "dut")


def fail(message):
    sys.exit(f"saif_activity: {message}")


def read_window(log_path):
    text = open(log_path).read()
    start = re.search(r"^TRACE start (\d+)$", text, re.M)
    end = re.search(r"^TRACE end (\d+)$", text, re.M)
    if not start or not end:
        fail(f"{log_path} does not show where recording began and ended")
    if not re.search(r"^FIGURE cycles_per_burst ", text, re.M):
        fail(f"{log_path} has no cycles_per_burst figure, so the write stream did not finish")
    return int(start.group(1)), int(end.group(1))


def tokens(path):
    pattern = re.compile(r'\(|\)|"[^"]*"|(?:\\.|[^\s()\\])+')
    with open(path) as channel:
        for line in channel:
            yield from pattern.findall(line)


def main():
    if len(sys.argv) != 4:
        fail("usage: saif_activity.py SAIF LOG OUTPUT")
    saif_path, log_path, output_path = sys.argv[1:]
    start_ps, end_ps = read_window(log_path)

    scope = []
    timescale_ps = None
    duration = None
    nets = []
    stream = tokens(saif_path)
    depth_of_scope = []
    depth = 0
    pending = None
    for token in stream:
        if token == "(":
            depth += 1
            pending = "open"
            continue
        if token == ")":
            if depth_of_scope and depth_of_scope[-1] == depth:
                depth_of_scope.pop()
                scope.pop()
            depth -= 1
            pending = None
            continue
        if pending != "open":
            continue
        pending = None
        if token == "TIMESCALE":
            value = next(stream)
            match = re.fullmatch(r"(\d+)(ps|ns)", value)
            if not match:
                fail(f"unread timescale {value}")
            timescale_ps = int(match.group(1)) * (1000 if match.group(2) == "ns" else 1)
        elif token == "DURATION":
            duration = int(next(stream))
        elif token == "INSTANCE":
            scope.append(next(stream).replace("\\", ""))
            depth_of_scope.append(depth)
        elif token in ("NET", "PORT", "SAIFILE", "SAIFVERSION", "DIRECTION", "PROGRAM_NAME",
                       "DIVIDER", "VERSION", "DATE", "DESIGN", "VENDOR"):
            continue
        elif tuple(scope[:3]) == SCOPE:
            values = {}
            while True:
                item = next(stream)
                if item == ")":
                    break
                if item != "(":
                    fail(f"unread item {item} in {token}")
                key = next(stream)
                values[key] = int(next(stream))
                if next(stream) != ")":
                    fail(f"unread value of {key} in {token}")
            depth -= 1
            name = ".".join(scope[3:] + [token.replace("\\", "")])
            nets.append((name, values))

    if timescale_ps is None or duration is None:
        fail(f"{saif_path} has no timescale or duration")
    # the log gives whole ns
    if abs(duration * timescale_ps - end_ps) >= 1000:
        fail(f"{saif_path} ends at {duration * timescale_ps} ps, the run at {end_ps} ps")
    if not nets:
        fail(f"{saif_path} holds no net under {'.'.join(SCOPE)}")

    window_ns = (end_ps - start_ps) / 1000.0
    with open(output_path, "w") as output:
        for name, values in nets:
            if any(key not in values for key in ("T0", "T1", "TC")):
                fail(f"{name} lacks T0, T1 or TC")
            # the time before recording began is counted as low
            duty = min(1.0, values["T1"] * timescale_ps / (end_ps - start_ps))
            output.write(f"{name} {values['TC'] / window_ns:.6g} {duty:.4f}\n")
    print(f"saif_activity: {len(nets)} bits over {window_ns:.0f} ns to {output_path}")


main()
