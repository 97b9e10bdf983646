import math
import sys

import numpy as np

from model.carrier_model import CarrierModel
from model.dvbs2 import Channel, Stream, constellation

NAMES = ("QPSK", "8PSK", "16APSK", "32APSK")
NOMINAL_ESN0_DB = (14.0, 18.0, 20.0, 23.0)
FREQUENCY = 0.8e-4
PHASE_NOISE = 0.1


def measure(entry, esn0_db, seed):
    stream = Stream(seed, Channel(frequency=FREQUENCY, phase=0.3, phase_noise=PHASE_NOISE,
                                  esn0_db=esn0_db))
    stream.reset(4)
    stream.frame(entry, "short")
    stream.frame(entry, "normal")
    stream.frame(entry, "short", truncate=1)
    lines, meta, _, _ = stream.schedule()

    model = CarrierModel()
    model.run_lines(lines)
    points, _ = constellation(stream.table[entry])

    error_power = 0.0
    signal_power = 0.0
    symbol_errors = 0
    count = 0
    frequencies = []
    for line, i_out, q_out, _, _, j, freq in model.symbols:
        info = meta.get(line)
        if info is None:
            continue
        sent = info[0]
        received = complex(i_out, q_out)
        error_power += abs(received - sent) ** 2
        signal_power += abs(sent) ** 2
        nearest = points[np.argmin(np.abs(points - received))]
        symbol_errors += abs(nearest - sent) > 1e-6
        count += 1
        if j == 0:
            frequencies.append(freq)
    evm = math.sqrt(error_power / signal_power)
    noise_evm = 10 ** (-esn0_db / 20)
    return evm, noise_evm, symbol_errors / count, count, frequencies


def main():
    failed = False
    true_frequency = FREQUENCY * (1 << 20)
    print("frequency offset %.1e of the symbol rate (%.1f in 2^-20 turn), phase noise %.2f degrees rms per symbol"
          % (FREQUENCY, true_frequency, PHASE_NOISE))
    print("%-7s %6s %7s %10s %9s %8s %15s" % ("", "Es/N0", "EVM %", "noise EVM", "SER", "symbols",
                                              "f error mean/max"))
    for entry, name in enumerate(NAMES):
        esn0_db = NOMINAL_ESN0_DB[entry]
        evm, noise_evm, ser, count, frequencies = measure(entry, esn0_db, 100 + entry)
        errors = [abs(f - true_frequency) for f in frequencies]
        mean_error = sum(errors) / len(errors)
        print("%-7s %6.1f %7.2f %10.2f %9.2e %8d %9.1f / %4.1f" % (name, esn0_db, 100 * evm, 100 * noise_evm,
                                                                 ser, count, mean_error, max(errors)))
        if evm > noise_evm * 1.25 + 0.01 or ser > 1e-3 or mean_error > 12 or max(errors) > 30:
            print("%s: derotation is broken" % name)
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
