#!/usr/bin/env python3

import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402

TAPS = (1, 2, 3, 4)
NAMES = ("gaps", "collide", "mixed", "preload")


def use_taps(taps, out):
    gen_cases.FEXT_TAPS = taps
    gen_cases.CASES = out
    gen_cases.FEXT_ADDRESSES = [gen_cases.fext_address(victim, aggressor, tap)
                                for victim in range(4) for aggressor in range(4) for tap in range(taps)
                                if aggressor != victim]
    gen_cases.COEFFICIENT_ADDRESSES = gen_cases.ISI_ADDRESSES + gen_cases.FEXT_ADDRESSES


def tile_mixed(taps):
    """Samples with gaps and extremes, a register access in a third of the cycles, short resets."""
    case = gen_cases.TileCase(f"mixed{taps}", seed=40 + taps)
    source = case.random
    channel = gen_cases.crosstalk_channel(isi=0.2, fext=0.08, noise=6.0, spread=0.5, seed=40 + taps)
    _, words = gen_cases.coded_stream(5000, 40 + taps, channel)
    samples = iter(words)
    case.reset()
    for _ in range(4000):
        entry = {}
        if source.random() < 0.004:
            entry["rst_n"] = 0
        if source.random() < 0.8:
            entry["smp_valid"] = 1
            if source.random() < 0.05:
                entry["smp_data"] = source.choice([0x80808080, 0x7F7F7F7F, 0x807F807F, source.getrandbits(32)])
            else:
                entry["smp_data"] = next(samples)
        if source.random() < 0.3:
            address = source.choice([0x00, 0x01, 0x10 + source.randrange(4), 0x40 + source.randrange(64),
                                     source.randrange(256)])
            if address == 0x00:
                data = (source.randrange(16) << 4) | source.randrange(2)
            else:
                data = source.choice([source.randrange(-512, 512) & 0xFFFF, 0x01FF, 0xFE00, 0x0200,
                                      source.getrandbits(16)])
            entry.update(cfg_valid=1, cfg_write=int(source.random() < 0.5), cfg_addr=address, cfg_wdata=data)
        case.cycle(**entry)
    outputs, _ = gen_cases.simulate(case.cycles)
    return case, outputs


def tile_preload(taps):
    """A noiseless channel whose coefficients are written before the first sample, decoded from its first byte."""
    case = gen_cases.TileCase(f"preload{taps}", seed=50 + taps)
    isi = 0.45
    fext = [0.12 / (1 + tap) for tap in range(taps)]
    rows = tuple(tuple(tuple(fext) if aggressor != victim else () for aggressor in range(4)) for victim in range(4))
    channel = gen_cases.Channel(isi=(isi,) * 4, fext=rows, noise=0.0)
    data, words = gen_cases.coded_stream(1500, 50 + taps, channel)
    case.reset()
    for address in gen_cases.ISI_ADDRESSES:
        case.write(address, round(isi * 512))
    for address in gen_cases.FEXT_ADDRESSES:
        case.write(address, round(fext[address & 3] * 512))
    case.idle(2)
    case.stream(words, data)
    outputs, _ = gen_cases.simulate(case.cycles)
    gen_cases.check_data_from_output(case, outputs, 0)
    return case, outputs


# The cases go to OUT/tile_taps<T>_<name>.hex, in the record format of the tile bench.
def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for taps in TAPS:
        use_taps(taps, out)
        for name in NAMES:
            if name == "mixed":
                case, outputs = tile_mixed(taps)
            elif name == "preload":
                case, outputs = tile_preload(taps)
            else:
                case, outputs = getattr(gen_cases, f"tile_{name}")()
            case.name = f"taps{taps}_{name}"
            gen_cases.write_tile_case(case, outputs)


if __name__ == "__main__":
    main()
