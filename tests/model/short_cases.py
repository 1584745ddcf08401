"""Register sets of the short test cases, as the testbench applies them."""

import copy
import json
from pathlib import Path

from model import regset

SHORT = Path(__file__).resolve().parents[1] / "cases" / "short"


def channel_sets():
    """Every (channel, set name, ChannelSet) in case order, each set applied over the one before."""
    case = json.loads((SHORT / "case.json").read_text())
    found = []
    for channel, entry in enumerate(case["channels"]):
        state = [regset.default_channel(), regset.default_channel()]
        for name in entry["sets"]:
            regset.apply_writes(state, regset.read_file(SHORT / name))
            found.append((channel, name, copy.deepcopy(state[channel])))
    if not found:
        raise AssertionError(f"no register sets in {SHORT}")
    return found
