"""OpenROAD sessions of scripts/clock_tree.tcl, one for each mode and corner."""

import concurrent.futures
import os
import subprocess
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "clock_tree.tcl")
CONFIG = os.path.join(ROOT, "signoff", "halmahera_dmc.toml")


class SessionError(Exception):
    pass


def modes():
    """The sign-off modes and their SDC files, as the sign-off configuration lists them."""
    with open(CONFIG, "rb") as handle:
        config = tomllib.load(handle)
    found = {}
    for mode in config.get("mode", []):
        found[mode["name"]] = [os.path.join(ROOT, sdc) for sdc in mode["sdc"]]
    if not found:
        raise SessionError(f"{CONFIG} lists no [[mode]]")
    return found


def number(text):
    return None if text == "none" else float(text)


def run(db, mode, sdcs, corner, spef, log_dir, timeout, task):
    env = dict(os.environ, CLOCK_DB=db, CLOCK_CORNER=corner, CLOCK_SDC=" ".join(sdcs), CLOCK_SPEF=spef or "",
               CLOCK_TASK=task)
    log = os.path.join(log_dir, f"{mode}_{corner}_{task}.log")
    try:
        result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", SESSION],
                                env=env, capture_output=True, text=True, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise SessionError(f"{mode} {corner}: no result after {timeout} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        raise SessionError(f"{mode} {corner}: openroad ended with {result.returncode}, see {log}")

    data = {"limits": [], "sdc": [], "parasitics": None, "pins": {}, "sinks": {}, "srams": {}, "neighbours": {}}
    ended = False
    for line in result.stdout.splitlines():
        words = line.split()
        if not words or words[0] not in ("LIMIT", "SDC", "PARASITICS", "PIN", "SINK", "SRAM", "NEIGHBOUR", "END"):
            continue
        try:
            if words[0] == "SDC":
                data["sdc"].append(os.path.relpath(words[1], ROOT) if words[1].startswith(ROOT + os.sep) else words[1])
            elif words[0] == "PARASITICS":
                data["parasitics"] = " ".join(words[1:])
            elif words[0] == "LIMIT":
                data["limits"].append((float(words[1]), words[2:]))
            elif words[0] == "PIN":
                data["pins"][words[1]] = (number(words[2]), words[3:])
            elif words[0] == "SINK":
                data["sinks"].setdefault(words[1], {})[words[2]] = (number(words[3]), number(words[4]), words[5:])
            elif words[0] == "SRAM":
                data["srams"][words[1]] = (None if words[2] == "none" else words[2], number(words[3]), number(words[4]))
            elif words[0] == "NEIGHBOUR":
                data["neighbours"].setdefault(words[1], []).append(words[2])
            else:
                ended = True
        except (IndexError, ValueError):
            raise SessionError(f"{mode} {corner}: unreadable line '{line}' in {log}")
    if not ended:
        raise SessionError(f"{mode} {corner}: the session stopped before its end, see {log}")
    if not data["sdc"]:
        raise SessionError(f"{mode} {corner}: the session read no SDC, see {log}")
    if task != "limits" and data["parasitics"] is None:
        raise SessionError(f"{mode} {corner}: the session named no parasitics, see {log}")
    return data


def run_all(db, cases, spef_dir, log_dir, timeout=3600, parallel=2, task="measure"):
    """cases: (mode, sdcs, corner) triples. Returns {(mode, corner): data}."""
    if not os.path.isfile(db):
        raise SessionError(f"no database at {db}")
    os.makedirs(log_dir, exist_ok=True)
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
        futures = {}
        for mode, sdcs, corner in cases:
            spef = None
            if spef_dir and task != "limits":
                spef = os.path.join(spef_dir, f"{corner}.spef")
                if not os.path.isfile(spef):
                    raise SessionError(f"no parasitics at {spef}")
            futures[pool.submit(run, db, mode, sdcs, corner, spef, log_dir, timeout, task)] = (mode, corner)
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()
    return results
