import pathlib
import re

TABLE = pathlib.Path(__file__).resolve().parent.parent / "doc" / "schedule_values.rst"

NAMES = ("T", "F", "SLOT_START", "RX_READ_LAST", "PROF_READ", "NOISE_SAMPLE", "NORM_DONE", "EST_LAST")

# smoother: a return accepted at edge E is written at E+4, and the loader's read on
# that edge takes it from the bypass
PROFILE_WRITE = 4

# a noise return accepted at edge E is in the register from edge E+1
NOISE_WRITE = 1


def read_table(path=TABLE):
    values = {}
    if not path.exists():
        return values
    for line in path.read_text().splitlines():
        match = re.match(r"\s*``(\w+)``\s+(\d+)\s", line + " ")
        if match and match.group(1) in NAMES:
            values[match.group(1)] = int(match.group(2))
    return values


def load():
    values = read_table()
    missing = [name for name in NAMES if name not in values]
    if missing:
        raise SystemExit(f"the schedule table gives no value for {', '.join(missing)}")
    return values


VALUES = load()
globals().update(VALUES)

BIN_LATENCY = T - RX_READ_LAST + NORM_DONE + EST_LAST
PROFILE_LATENCY = PROFILE_WRITE


def frame_start(frame):
    """Cycle of a frame's offset 0, counted from the accepted rx_last of a slot that
    starts on an idle pipeline, with est_ready high."""
    return SLOT_START + frame * T


def rx_read_last(k):
    return frame_start(F + k - 1) + RX_READ_LAST


def profile_read(k, cell):
    return frame_start(F + k) + PROF_READ + (1 if cell & 2 else 0)


def noise_sample(k):
    return frame_start(F + k) + NOISE_SAMPLE


def last_estimate(k):
    return frame_start(F + k) + NORM_DONE + EST_LAST


if __name__ == "__main__":
    for name in NAMES:
        print(f"{name:13s} {VALUES[name]:6d}")
    print(f"{'BIN_LATENCY':13s} {BIN_LATENCY:6d}")
    print(f"{'PROFILE_LATENCY':13s} {PROFILE_LATENCY:4d}")
