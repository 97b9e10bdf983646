import sys
from functools import lru_cache

ATAN16 = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)
ATAN20 = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304, 652, 326, 163, 81, 41, 20, 10, 5, 3, 1)
KINV = 2487

TURN20 = 1 << 20
PHASE_MAX = (1 << 19) - 1
PHASE_MIN = -(1 << 19)

POINTS = ((4,), (8,), (4, 12), (4, 12, 16))

D_OPEN = {"pilot": 18, "header": 77}
D_CLOSE = {"pilot": 19, "header": 14}


def rhu(x, n):
    if n == 0:
        return x
    return (x + (1 << (n - 1))) >> n


def rhu_div(a, b):
    return (2 * a + b) // (2 * b)


def sat(x, lo, hi):
    return lo if x < lo else hi if x > hi else x


def wrap20(x):
    return x & (TURN20 - 1)


def s20(x):
    x &= TURN20 - 1
    return x - TURN20 if x >= 1 << 19 else x


def narrow12(x):
    return min((x + 128) >> 8, 4095)


def saturating_narrow(x):
    return x >= 0xFFF80


def cordic_vector(x_in, y_in, guard, iterations, atan, half):
    if x_in < 0:
        x, y, z = -x_in, -y_in, half
    else:
        x, y, z = x_in, y_in, 0
    x <<= guard
    y <<= guard
    for i in range(iterations):
        if y >= 0:
            x, y, z = x + rhu(y, i), y - rhu(x, i), z + atan[i]
        else:
            x, y, z = x - rhu(y, i), y + rhu(x, i), z - atan[i]
    return x, y, z


@lru_cache(maxsize=1 << 20)
def read_path(i, q):
    x, _, z = cordic_vector(i, q, 3, 14, ATAN16, 1 << 15)
    alpha = z & 0xFFFF
    magnitude = min(rhu(x * KINV, 15), 1023)
    return alpha, magnitude


def reference_phase(si, sq):
    _, _, z = cordic_vector(si, sq, 2, 18, ATAN20, 1 << 19)
    return wrap20(wrap20(z) - (1 << 17))


def rotate(i, q, theta12):
    angle = (4096 - theta12) % 4096
    quadrant = ((angle + 512) >> 10) & 3
    residual = (angle - 1024 * quadrant + 2048) % 4096 - 2048
    if quadrant == 0:
        x, y = i, q
    elif quadrant == 1:
        x, y = -q, i
    elif quadrant == 2:
        x, y = -i, -q
    else:
        x, y = q, -i
    x <<= 4
    y <<= 4
    z = residual << 4
    for k in range(12):
        if z >= 0:
            x, y, z = x - rhu(y, k), y + rhu(x, k), z - ATAN16[k]
        else:
            x, y, z = x + rhu(y, k), y - rhu(x, k), z + ATAN16[k]
    return sat(rhu(x * KINV, 16), -512, 511), sat(rhu(y * KINV, 16), -512, 511)


def inverse_radius(radius):
    if radius == 0:
        return 65535
    return min(rhu_div(1 << 18, radius), 65535)


class RingParams:
    __slots__ = ("modulation", "nrings", "points", "thresh01", "thresh12",
                 "inverse", "gains", "offsets", "fgain")

    def __init__(self, entry):
        self.modulation = entry["MODULATION"]
        self.points = POINTS[self.modulation]
        self.nrings = len(self.points)
        self.thresh01 = entry["THRESH01"]
        self.thresh12 = entry["THRESH12"]
        self.inverse = tuple(inverse_radius(entry["RADIUS%d" % r]) for r in range(3))
        self.gains = tuple(entry["GAIN%d" % r] for r in range(3))
        self.offsets = tuple(entry["OFFSET%d" % r] for r in range(3))
        self.fgain = entry["FGAIN"]


def decision_ring(value, limit01, limit12, nrings):
    return min(nrings - 1, (value >= limit01) + (value >= limit12))


def symbol_metrics(alpha, magnitude, params):
    ring = decision_ring(magnitude, params.thresh01, params.thresh12, params.nrings)
    points = params.points[ring]
    a16 = (points * ((alpha - (params.offsets[ring] << 4)) & 0xFFFF)) & 0xFFFF
    q = min(rhu(magnitude * params.inverse[ring], 10), 1023)
    k = rhu(params.gains[ring] * q, 6)
    return a16 << 4, points, k


def loop_step(theta, a20, points, k, freq, direction):
    error = s20(a20 - points * theta)
    correction = rhu(error * k, 14)
    return wrap20(theta + direction * freq + correction)


def measured_frequency(phi_open, phi_close, d_open, d_close, length):
    distance = d_open + (length - 1) + d_close
    delta = s20(phi_close - phi_open)
    return sat((2 * delta + distance) // (2 * distance), PHASE_MIN, PHASE_MAX)


def frequency_update(f_prev, f_meas, fgain):
    return sat(f_prev + rhu((f_meas - f_prev) * fgain, 8), PHASE_MIN, PHASE_MAX)


def combiner_step(length):
    return rhu_div(1 << 16, length + 1)


def combine(theta_forward, track, j, step):
    weight = min((j + 1) * step, 65535)
    diff = s20((track << 8) - theta_forward)
    return wrap20(theta_forward + rhu(diff * weight, 16))


def output_ring(i_out, q_out, params):
    power = i_out * i_out + q_out * q_out
    return decision_ring(power, params.thresh01 ** 2, params.thresh12 ** 2, params.nrings)


def self_check():
    import math

    failures = []

    def expect(name, got, want):
        status = "ok" if got == want else "FAIL"
        print("%-34s %-22s %s" % (name, got, status))
        if got != want:
            failures.append(name)

    # rounding and narrowing
    expect("rhu(3, 1)", rhu(3, 1), 2)
    expect("rhu(-3, 1)", rhu(-3, 1), -1)
    expect("rhu(-5, 2)", rhu(-5, 2), -1)
    expect("rhu(7, 0)", rhu(7, 0), 7)
    expect("rhu_div(65536, 1441)", rhu_div(1 << 16, 1441), 45)
    expect("rhu_div(5, 2)", rhu_div(5, 2), 3)
    expect("rhu_div(-5, 2)", rhu_div(-5, 2), -2)
    expect("narrow12(0xFFF80)", narrow12(0xFFF80), 4095)
    expect("narrow12(0xFFF7F)", narrow12(0xFFF7F), 4095)
    expect("narrow12(0x0007F)", narrow12(0x7F), 0)
    expect("narrow12(0x00080)", narrow12(0x80), 1)
    expect("s20(0x80000)", s20(0x80000), -(1 << 19))
    expect("inverse_radius(300)", inverse_radius(300), 874)
    expect("inverse_radius(0)", inverse_radius(0), 65535)
    expect("inverse_radius(3)", inverse_radius(3), 65535)

    # pinned engine values
    expect("read_path(300, 0)", read_path(300, 0), (1, 300))
    expect("read_path(0, 300)", read_path(0, 300), (16385, 300))
    expect("read_path(-300, 0)", read_path(-300, 0), (32769, 300))
    expect("read_path(212, 212)", read_path(212, 212), (8191, 300))
    expect("read_path(-512, -512)", read_path(-512, -512), (40959, 724))
    expect("read_path(511, 511)", read_path(511, 511), (8191, 722))
    expect("read_path(0, 0)", read_path(0, 0), (18181, 0))
    expect("reference_phase(7632, 7632)", reference_phase(7632, 7632), 1048574)
    expect("reference_phase(-7632, 7632)", reference_phase(-7632, 7632), 262142)
    expect("reference_phase(-32768, -32768)", reference_phase(-32768, -32768), 524288)
    expect("rotate(300, 0, 0)", rotate(300, 0, 0), (300, 0))
    expect("rotate(0, 300, 1024)", rotate(0, 300, 1024), (300, 0))
    expect("rotate(212, 212, 512)", rotate(212, 212, 512), (300, 0))
    expect("rotate(511, 0, 4095)", rotate(511, 0, 4095), (511, 1))
    expect("rotate(-512, -512, 2048)", rotate(-512, -512, 2048), (511, 511))
    expect("rotate(123, -321, 777)", rotate(123, -321, 777), (-253, -233))

    # 32APSK default entry
    entry = {"MODULATION": 3, "RADIUS0": 57, "RADIUS1": 162, "RADIUS2": 300,
             "THRESH01": 110, "THRESH12": 231, "GAIN0": 64, "GAIN1": 21, "GAIN2": 16,
             "OFFSET0": 512, "OFFSET1": 171, "OFFSET2": 0, "FGAIN": 64}
    params = RingParams(entry)
    expect("inverse radii 57/162/300", params.inverse, (4599, 1618, 874))
    expect("metrics(40, 41)", symbol_metrics(*read_path(40, 41), params), (9536, 4, 256))
    expect("metrics(150, 40)", symbol_metrics(*read_path(150, 40), params), (1045312, 12, 80))
    expect("metrics(-290, 60)", symbol_metrics(*read_path(-290, 60), params), (504064, 16, 63))
    expect("output_ring(-160, 160)", output_ring(-160, 160, params), 1)

    # loop, frequency and combiner
    expect("loop_step forward", loop_step(0x12345, 0x80000, 12, 84, 105, 1), 72771)
    expect("loop_step backward", loop_step(0xFFFF0, 0x00100, 16, 4076, -105, -1), 216)
    expect("measured_frequency pilot", measured_frequency(0x10000, 0x38000, 18, 19, 1440), 111)
    expect("measured_frequency header", measured_frequency(0xF0000, 0x08000, 77, 14, 720), 121)
    expect("frequency_update", frequency_update(100, -37, 64), 66)
    expect("combiner_step(1440)", combiner_step(1440), 45)
    expect("combine j=700", combine(0x12345, 0x130, 700, 45), 76134)
    expect("combine j=1439", combine(0xFFFF0, 0xFFF, 1439, 45), 1048323)

    # sweeps against floating point
    worst_alpha = worst_magnitude = worst_rotate = worst_reference = 0
    for i in range(-512, 512, 7):
        for q in range(-512, 512, 11):
            if i * i + q * q < 200 * 200:
                continue
            alpha, magnitude = read_path(i, q)
            exact = math.atan2(q, i) / (2 * math.pi) * 65536
            worst_alpha = max(worst_alpha, abs((alpha - exact + 32768) % 65536 - 32768))
            worst_magnitude = max(worst_magnitude, abs(magnitude - min(math.hypot(i, q), 1023)))
            theta12 = (i * 37 + q * 91) % 4096
            rotated = rotate(i, q, theta12)
            angle = -theta12 / 4096 * 2 * math.pi
            ri = i * math.cos(angle) - q * math.sin(angle)
            rq = i * math.sin(angle) + q * math.cos(angle)
            if abs(ri) < 510 and abs(rq) < 510:
                worst_rotate = max(worst_rotate, abs(rotated[0] - ri), abs(rotated[1] - rq))
    for turn in range(0, 1 << 20, 4093):
        angle = turn / (1 << 20) * 2 * math.pi + math.pi / 4
        si = round(7000 * math.cos(angle))
        sq = round(7000 * math.sin(angle))
        got = reference_phase(si, sq)
        worst_reference = max(worst_reference, abs((got - turn + (1 << 19)) % (1 << 20) - (1 << 19)))
    print("sweep: alpha %.2f LSB16, magnitude %.2f LSB, rotation %.2f LSB, reference %d LSB20"
          % (worst_alpha, worst_magnitude, worst_rotate, worst_reference))
    if worst_alpha > 16 or worst_magnitude > 1.5 or worst_rotate > 2.0 or worst_reference > 40:
        failures.append("sweep")

    if failures:
        print("cr_arith self-check FAILED: " + ", ".join(failures))
        return 1
    print("cr_arith self-check passed")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
