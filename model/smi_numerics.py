"""Bit-exact arithmetic of Alassio-SMI (doc/specification.rst, Arithmetic)."""

# complex values are (re, im) tuples of Python ints


def rnd(v, s):
    if s <= 0:
        return v
    return (v + (1 << (s - 1))) >> s


def sat16(v):
    if v > 32767:
        return 32767
    if v < -32768:
        return -32768
    return v


def cmul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def cmul_conj(a, b):
    # conj(a) * b
    return (a[0] * b[0] + a[1] * b[1], a[0] * b[1] - a[1] * b[0])


def norm(v):
    """Return (q, k) with v about q * 2^k, or None for a zero v."""
    m = max(abs(v[0]), abs(v[1]))
    if m == 0:
        return None
    k = m.bit_length() - 15
    if k >= 0:
        q = (v[0] >> k, v[1] >> k)
    else:
        q = (v[0] << -k, v[1] << -k)
    return q, k


def isqrt(n):
    if n < 0:
        raise ValueError("isqrt of a negative number")
    if n == 0:
        return 0
    x = 1 << ((n.bit_length() + 1) // 2)
    while True:
        y = (x + n // x) // 2
        if y >= x:
            return x
        x = y


def rsqrt_t0(i):
    return (isqrt((1 << 40) // (2 * i + 1)) + 1) >> 1


def rsqrt_t3(i):
    t0 = rsqrt_t0(i)
    return (t0 * t0 * t0 + (1 << 31)) >> 32


RSQRT_T0 = {i: rsqrt_t0(i) for i in range(32, 128)}
RSQRT_T3 = {i: rsqrt_t3(i) for i in range(32, 128)}


def rsqrt(x):
    """Return (R, h) with 1/sqrt(x) about R * 2^(h-31)."""
    if not 0 <= x < (1 << 32):
        raise ValueError("rsqrt input out of range")
    if x == 0:
        return 0, 0
    z = 32 - x.bit_length()
    s = z & ~1
    n = (x << s) & 0xFFFFFFFF
    h = s // 2
    i = n >> 25
    p = (n >> 15) * RSQRT_T3[i]
    r = (3 * RSQRT_T0[i] * (1 << 15) - p + (1 << 15)) >> 16
    r = min(max(r, 0), 65535)
    return r, h


def unit_phase(q, r, h):
    """u = conj(q) * r, scaled to Q1.15, for q from norm() and (r, h) from rsqrt."""
    re = sat16(rnd(q[0] * r, 16 - h))
    im = sat16(rnd(-q[1] * r, 16 - h))
    return (re, im)


def make_k(m, e):
    """Coefficient (mantissa, exponent) from a mantissa and a signed exponent."""
    if e < 0:
        return (rnd(m[0], -e), rnd(m[1], -e)), 0
    if e > 15:
        return (sat16(m[0] << (e - 15)), sat16(m[1] << (e - 15))), 15
    return (m[0], m[1]), e


def mul_k(x, k):
    """rnd(x * K.m, 15 - K.e), full width."""
    m, e = k
    p = cmul(x, m)
    return (rnd(p[0], 15 - e), rnd(p[1], 15 - e))


ZERO_K = ((0, 0), 0)


def align_column(ref, v, bypass):
    """Align column v (8 elements) to ref (8 elements)."""
    if bypass:
        return list(v)
    p = (0, 0)
    for r in range(8):
        t = cmul_conj(ref[r], v[r])
        p = (p[0] + t[0], p[1] + t[1])
    nq = norm(p)
    if nq is None:
        return list(v)
    q, _ = nq
    r_, h = rsqrt(q[0] * q[0] + q[1] * q[1])
    u = unit_phase((q[0], q[1]), r_, h)
    out = []
    for r in range(8):
        t = cmul(v[r], u)
        out.append((sat16(rnd(t[0], 15)), sat16(rnd(t[1], 15))))
    return out


def smooth(prev, cur, nxt):
    return tuple((prev[c] + 2 * cur[c] + nxt[c] + 2) >> 2 for c in range(2))


def interpolate(lo, hi, w):
    return tuple(sat16(lo[c] + ((w * (hi[c] - lo[c]) + 8) >> 4)) for c in range(2))


def scalar_step(e, p_list, l_elem):
    """Scalar step of one pass: returns (scale, [coef for each entry of p_list])."""
    if e < (1 << 32):
        r, h = rsqrt(e)
        h += 2
    else:
        r, h = rsqrt(e >> 4)
    if r == 0:
        return ZERO_K, [ZERO_K for _ in p_list]
    r2 = (r * r + (1 << 15)) >> 16
    coefs = []
    for pj in p_list:
        nq = norm(pj)
        if nq is None:
            coefs.append(ZERO_K)
            continue
        q, k = nq
        m = ((q[0] * r2 + (1 << 15)) >> 16, (q[1] * r2 + (1 << 15)) >> 16)
        coefs.append(make_k(m, k + 2 * h - 19))
    nl = norm(l_elem)
    if nl is None:
        u = (32767, 0)
    else:
        ql, _ = nl
        rl, hl = rsqrt(ql[0] * ql[0] + ql[1] * ql[1])
        u = unit_phase(ql, rl, hl)
    m = ((u[0] * r + (1 << 15)) >> 16, (u[1] * r + (1 << 15)) >> 16)
    scale = make_k(m, h - 2)
    return scale, coefs


def pack_k(k):
    m, e = k
    return ((e & 0xF) << 32) | ((m[1] & 0xFFFF) << 16) | (m[0] & 0xFFFF)


def pack_elem(x):
    return ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)


def unpack_elem(w):
    re = w & 0xFFFF
    im = (w >> 16) & 0xFFFF
    if re >= 0x8000:
        re -= 0x10000
    if im >= 0x8000:
        im -= 0x10000
    return (re, im)
