#include <algorithm>

#include "fixed.h"
#include "load_table.h"
#include "projection.h"

namespace eq {

static const int64_t cordic_angle[12] = {32768, 19344, 10221, 5188, 2604, 1303, 652, 326, 163, 81, 41, 20};

Cplx cordic(Cplx in, uint32_t angle)
{
    angle &= 0xFFFF;
    const uint32_t quadrant = angle >> 14;
    const int64_t rest = angle & 0x3FFF;

    int64_t a = in.i, b = in.q;
    switch (quadrant) {
    case 1: a = -in.q; b = in.i; break;
    case 2: a = -in.i; b = -in.q; break;
    case 3: a = in.q; b = -in.i; break;
    default: break;
    }

    int64_t x = 4 * a, y = 4 * b, z = 4 * rest;
    for (int i = 0; i < 12; i++) {
        const int64_t dx = asr(y, i), dy = asr(x, i);
        if (z >= 0) {
            x -= dx;
            y += dy;
            z -= cordic_angle[i];
        } else {
            x += dx;
            y -= dy;
            z += cordic_angle[i];
        }
    }
    return {rnd(x, 2), rnd(y, 2)};
}

int64_t slice(int64_t z)
{
    int64_t level = 2 * asr(z, 8) + 1;
    if (level > 15) level = 15;
    if (level < -15) level = -15;
    return 128 * level;
}

int lfsr_step(uint32_t& state)
{
    const int bit = state & 1;
    state >>= 1;
    if (bit) state ^= 0xB400;
    return bit;
}

void pilot(int stream, int out_i[N_PILOT], int out_q[N_PILOT])
{
    static const uint32_t seed[4] = {0xACE1, 0x3B5F, 0x7E22, 0xC0D9};
    uint32_t state = seed[stream & 3];
    for (int k = 0; k < N_PILOT; k++) {
        out_i[k] = 1 - 2 * lfsr_step(state);
        out_q[k] = 1 - 2 * lfsr_step(state);
    }
}

int64_t tap_energy(int64_t w_i, int64_t w_q)
{
    int64_t m_i = (w_i < 0 ? -w_i : w_i) >> 7;
    int64_t m_q = (w_q < 0 ? -w_q : w_q) >> 7;
    if (m_i > 511) m_i = 511;
    if (m_q > 511) m_q = 511;
    return m_i * m_i + m_q * m_q;
}

int recenter_shift(const int64_t energy[4], int tau)
{
    const int64_t s = energy[0] + energy[1] + energy[2] + energy[3];
    const int64_t c = energy[1] + 2 * energy[2] + 3 * energy[3];
    if (8 * c > (12 + tau) * s) return c >= 3 * s ? 2 : 1;
    if (8 * c < (12 - tau) * s) return c == 0 ? -2 : -1;
    return 0;
}

SearchResult correlate(const int32_t* x_i, const int32_t* x_q, int stream, int ratio)
{
    int p_i[N_PILOT], p_q[N_PILOT];
    pilot(stream, p_i, p_q);

    SearchResult result;
    int64_t total = 0, best = -1, best_i = 0, best_q = 0;
    for (int l = 0; l < N_LAG; l++) {
        int64_t a_i = 0, a_q = 0;
        for (int k = 0; k < N_PILOT; k++) {
            const int m = l + 2 * k;
            a_i += int64_t(x_i[m]) * p_i[k] + int64_t(x_q[m]) * p_q[k];
            a_q += int64_t(x_q[m]) * p_i[k] - int64_t(x_i[m]) * p_q[k];
        }
        const int64_t s_i = asr(a_i, 3), s_q = asr(a_q, 3);
        result.power[l] = s_i * s_i + s_q * s_q;
        total += result.power[l];
        if (result.power[l] > best) {
            best = result.power[l];
            best_i = a_i;
            best_q = a_q;
            result.lag = l;
        }
    }

    // later neighbor wins only when strictly larger, lags outside 0..63 count as zero
    const int64_t before = result.lag > 0 ? result.power[result.lag - 1] : 0;
    const int64_t after = result.lag < N_LAG - 1 ? result.power[result.lag + 1] : 0;
    result.half = after > before ? 1 : 0;
    result.neighbour = std::max(before, after);

    // lags 0 and 63 have one neighbour only and keep the single-tap load
    const bool inner = result.lag > 0 && result.lag < N_LAG - 1;
    result.bin = inner && 32 * result.neighbour >= LOAD_THRESHOLD * best ? 1 : 0;

    // strict, so that an all-zero antenna fails
    result.pass = 64 * best > int64_t(ratio) * total;
    if (result.pass) {
        const int64_t scale = std::min(C_INIT / best, (int64_t(1) << 24) - 1);
        result.weight = {sat(rnd(best_i * scale, 16), 24), sat(rnd(-best_q * scale, 16), 24)};
    }
    return result;
}

void project(int shift, const Cplx in[4], Cplx out[4])
{
    const int table = shift < 0 ? shift + 2 : shift + 1;
    for (int k = 0; k < 4; k++) {
        int64_t sum_i = 0, sum_q = 0;
        for (int m = 0; m < 4; m++) {
            sum_i += PROJECTION[table][k][m] * in[m].i;
            sum_q += PROJECTION[table][k][m] * in[m].q;
        }
        out[k] = {sat(rnd(sum_i, PROJECTION_FRACTION), 24), sat(rnd(sum_q, PROJECTION_FRACTION), 24)};
    }
}

void load(int bin, int tap, Cplx weight, Cplx out[4])
{
    for (int k = 0; k < 4; k++) {
        const int64_t factor = LOAD[bin][tap - 1][k];
        out[k] = {sat(rnd(factor * weight.i, LOAD_FRACTION), 24), sat(rnd(factor * weight.q, LOAD_FRACTION), 24)};
    }
}

}
