#include "core.h"

#include <algorithm>
#include <cstdlib>

namespace eq {

static const char* mode_name[4] = {"IDLE", "SEARCH", "TRAIN", "TRACK"};

static uint32_t saturating_increment(uint32_t v) { return v < 0xFFFF ? v + 1 : v; }

Core::Core()
{
    for (int i = 0; i < 4; i++) pilot(i, pilot_i_[i], pilot_q_[i]);
    reset();
}

bool Core::write_register(const std::string& name, uint32_t value)
{
    if (name == "control") regs_.control = value & 0xF;
    else if (name == "command") {
        if (value & 1) search_pending_ = true;
        if (value & 2) force_train_ = true;
        if (value & 4) force_track_ = true;
    }
    else if (name == "mu_train") regs_.mu_train = value & 0x1F;
    else if (name == "mu_track") regs_.mu_track = value & 0x1F;
    else if (name == "energy_beta") regs_.energy_beta = value & 0xF;
    else if (name == "recenter_tau") regs_.recenter_tau = value & 0xF;
    else if (name == "search_ratio") regs_.search_ratio = value & 0x7F;
    else if (name == "train_frames") regs_.train_frames = value & 0xFF;
    else if (name == "phase_kp") regs_.phase_kp = value & 0xF;
    else if (name == "phase_ki") regs_.phase_ki = value & 0x1F;
    else if (name == "acquire") regs_.acquire = value & 0x0FFF7F;
    else if (name == "status" || name == "search_failures" || name == "recenter_count" ||
             name == "refusal_count" || name == "sample_count" || name == "acquire_status" ||
             name.rfind("entry_state", 0) == 0) {
        // read-only, acknowledged and ignored
    }
    else return false;
    return true;
}

void Core::reset()
{
    for (int j = 0; j < 4; j++) {
        hist_i_[j].clear();
        hist_q_[j].clear();
        error_[j].clear();
        phase_error_[j].clear();
        reference_[j].clear();
        stages_[j] = Stage();
        theta_[j] = 0;
        nu_[j] = 0;
    }
    markers_.clear();
    marker_flags_.clear();
    for (Entry& e : entries_) e = Entry();

    n_ = 0;
    hold_ = R_HOLD;
    frame_position_ = 4095;
    train_count_ = 0;
    force_train_ = force_track_ = false;
    search_running_ = entry_started_ = pass_completed_ = pass_loaded_ = false;
    for (int64_t& last : last_switch_) last = -int64_t(N_GAP) - 1;
    search_entry_ = 0;
    entry_marker_ = -1;
    search_failures_ = recenter_count_ = refusal_count_ = 0;

    mode_ = regs_.auto_start() ? SEARCH : IDLE;
    search_pending_ = regs_.auto_start();
}

Cplx Core::sample(int antenna, int64_t index) const
{
    if (index < 0) return {};
    return {hist_i_[antenna][index], hist_q_[antenna][index]};
}

bool Core::reference_applies(int64_t u) const
{
    if (hold_ != 0 || (u & 1)) return false;
    if (mode_ == TRACK) return true;
    return mode_ == TRAIN && u < 2 * N_PILOT;
}

OutputSample Core::step(const InputSample& in)
{
    const int64_t n = n_;
    OutputSample result;

    // restart
    if (in.restart) {
        hold_ = R_HOLD;
        if (search_running_ && entry_started_) entry_started_ = false;
    }

    // history and markers
    for (int j = 0; j < 4; j++) {
        hist_i_[j].push_back(int32_t(in.x[j].i));
        hist_q_[j].push_back(int32_t(in.x[j].q));
    }
    marker_flags_.push_back(in.marker ? 1 : 0);
    if (in.marker) markers_.push_back(n);

    // output marker and frame position
    const bool output_marker = n >= F && marker_flags_[n - F];
    if (output_marker) frame_position_ = 0;
    else if (frame_position_ < 4095) frame_position_++;
    const int64_t u = frame_position_;
    result.marker = output_marker;

    probe_mode_ = mode_;
    probe_hold_ = hold_;
    for (int e = 0; e < 16; e++) {
        probe_delay_[e] = entries_[e].delay;
        for (int k = 0; k < 4; k++)
            probe_weight_[e][k] = {asr(entries_[e].weight[k].i, 7), asr(entries_[e].weight[k].q, 7)};
    }

    // streams
    const bool reference = reference_applies(u);
    for (int i = 0; i < 4; i++) {
        Cplx acc;
        for (int j = 0; j < 4; j++) {
            const Entry& ent = entry(i, j);
            for (int k = 0; k < 4; k++) {
                const Cplx x = sample(j, n - ent.delay - k);
                const int64_t w_i = asr(ent.weight[k].i, 7), w_q = asr(ent.weight[k].q, 7);
                acc.i += w_i * x.i - w_q * x.q;
                acc.q += w_i * x.q + w_q * x.i;
            }
        }
        const Cplx y = sat(rnd(acc, 12), 16);

        const uint32_t theta = uint32_t(theta_[i] >> 4);
        const Cplx z = sat(cordic(y, (65536 - theta) & 0xFFFF), 16);

        Cplx d;
        if (!(u & 1) && u < 2 * N_PILOT) d = {1152 * pilot_i_[i][u >> 1], 1152 * pilot_q_[i][u >> 1]};
        else d = {slice(z.i), slice(z.q)};

        Cplx err_rot;
        if (reference) err_rot = sat(Cplx{d.i - z.i, d.q - z.q}, 16);
        const int64_t g = sat(sgn(d.q) * err_rot.i - sgn(d.i) * err_rot.q, 14);
        const Cplx e = sat(cordic(err_rot, theta), 12);

        error_[i].push_back(e);
        reference_[i].push_back(reference ? 1 : 0);
        phase_error_[i].push_back(g);
        result.out[i] = sat(rnd(z, 3), 10);
        probe_[i] = {y, z, e};
    }

    lms_update(n, u);
    stage_step(n, u);
    phase_loop(n, u);
    recenter(n, u);
    search_step(n);
    apply_switches(n);
    update_mode(n, output_marker);

    if (hold_ > 0) hold_--;
    n_++;
    return result;
}

uint32_t Core::acquire_status() const
{
    uint32_t status = 0;
    for (int i = 0; i < 4; i++) status |= (stages_[i].step | (stages_[i].running ? 0x80 : 0)) << (8 * i);
    return status;
}

int Core::step_size(int stream) const
{
    if (mode_ == TRAIN) return int(regs_.mu_train);
    const Stage& stage = stages_[stream];
    return int(stage.running && stage.step < regs_.mu_track ? stage.step : regs_.mu_track);
}

void Core::lms_update(int64_t n, int64_t u)
{
    if (u == U_NONE) return;
    const int j = int(u >> 1) & 3;
    const int first_tap = (u & 1) ? 2 : 0;
    const int64_t m = (u & 1) ? n - L - 1 : n - L;
    const bool update = regs_.lms_enable() && (mode_ == TRAIN || mode_ == TRACK);
    const int beta = int(regs_.energy_beta);

    for (int i = 0; i < 4; i++) {
        Entry& ent = entry(i, j);

        // the weights of the last six periods before a switch are the ones it projects
        if (ent.warming && n > ent.switch_at - 6) continue;

        const Cplx e = m >= 0 ? error_[i][m] : Cplx{};
        const bool leak = regs_.leak_enable() && m >= 0 && reference_[i][m];
        const int mu = step_size(i);
        for (int k = first_tap; k < first_tap + 2; k++) {
            if (update) {
                const Cplx r = sample(j, m - ent.delay - k);
                const Cplx c = {e.i * r.i + e.q * r.q, e.q * r.i - e.i * r.q};
                const Cplx l = leak ? Cplx{asr(ent.weight[k].i, S_LEAK), asr(ent.weight[k].q, S_LEAK)} : Cplx{};
                ent.weight[k].i = sat(ent.weight[k].i + rnd(c.i - l.i, mu), 24);
                ent.weight[k].q = sat(ent.weight[k].q + rnd(c.q - l.q, mu), 24);
            }
            const int64_t en = tap_energy(asr(ent.weight[k].i, 7), asr(ent.weight[k].q, 7));
            if (ent.reload[k]) ent.energy[k] = 4096 * en;
            else ent.energy[k] += asr(4096 * en - ent.energy[k], beta);
            ent.reload[k] = false;
        }
    }
}

void Core::stage_event(int64_t n, int stream, const char* change)
{
    if (events_) *events_ << n << " stage " << stream << ' ' << change << " step=" << stages_[stream].step << "\n";
}

void Core::stage_step(int64_t n, int64_t u)
{
    const int64_t m = n - L;
    for (int i = 0; i < 4; i++) {
        Stage& stage = stages_[i];
        if (!stage.running) continue;

        // a write of mu_track at or below the step ends the stage in any mode
        if (stage.step >= regs_.mu_track) {
            stage.running = false;
            stage_event(n, i, "end");
            continue;
        }
        if (mode_ != TRACK || !regs_.lms_enable()) continue;
        if ((u & 1) || u == U_NONE || m < 0 || !reference_[i][m]) continue;

        // the length is read live, so a write during the stage moves its end
        if (++stage.symbols < int64_t(regs_.stage_length()) * STAGE_BLOCK) continue;
        stage.step = regs_.mu_track;
        stage.running = false;
        stage_event(n, i, "end");
    }
}

void Core::start_stages(int64_t n)
{
    for (int i = 0; i < 4; i++) {
        Stage& stage = stages_[i];
        const bool was_running = stage.running;
        stage = Stage();
        stage.step = std::min(regs_.mu_acquire(), regs_.mu_track);
        stage.running = stage.step < regs_.mu_track && regs_.stage_length() != 0;
        if (stage.running) stage_event(n, i, "start");
        else if (was_running) stage_event(n, i, "end");
    }
}

void Core::phase_loop(int64_t n, int64_t u)
{
    if (!(u & 1) || u == U_NONE) return;
    for (int i = 0; i < 4; i++) {
        const int64_t g = (n >= 1 + L_P && regs_.phase_enable()) ? phase_error_[i][n - 1 - L_P] : 0;
        nu_[i] = sat(nu_[i] + asr(g * 256, int(regs_.phase_ki)), 28);
        theta_[i] = (theta_[i] + asr(nu_[i], 8) + asr(g, int(regs_.phase_kp))) & 0xFFFFF;
    }
}

void Core::recenter(int64_t n, int64_t u)
{
    if (!(u & 1) || u == U_NONE) return;
    if (!regs_.recenter_enable() || mode_ != TRACK || hold_ != 0) return;
    const int j = int(u >> 1) & 3;
    for (int i = 0; i < 4; i++) {
        Entry& ent = entry(i, j);
        if (ent.warming || ent.blocked || stages_[i].running) continue;

        // The stream is held while the search works on any of its entries, because a search
        // switch decided then would overlap the warm-up of a re-centering.
        const bool searched = search_running_ && entry_started_ && (search_entry_ >> 2) == i;
        if (searched && search_entry_ == 4 * i + j) continue;

        // one switch of a stream at a time, N_GAP apart
        bool stream_busy = searched || n <= last_switch_[i] + N_GAP;
        for (int other = 0; other < 4; other++)
            if (other != j && entry(i, other).warming) stream_busy = true;
        const int s = recenter_shift(ent.energy, int(regs_.recenter_tau));
        if (stream_busy) {
            // listed once per wait, for the results only
            if (s != 0 && !ent.waiting) {
                if (events_) *events_ << n << " wait " << 4 * i + j << " shift=" << s << "\n";
                ent.waiting = true;
            }
            continue;
        }
        ent.waiting = false;
        if (s == 0) continue;
        const int target = ent.delay + s;
        if (target < D_MIN || target > D_MAX) {
            if (!ent.shift_refused) {
                refusal_count_ = saturating_increment(refusal_count_);
                if (events_)
                    *events_ << n << " refuse " << 4 * i + j << " shift=" << s << " delay=" << ent.delay << "\n";
            }
            ent.shift_refused = true;
            continue;
        }
        ent.warming = true;
        ent.search_switch = false;
        ent.peak_load = false;
        ent.shift = s;
        ent.new_delay = target;
        ent.switch_at = n + W;
        if (events_)
            *events_ << n << " recenter " << 4 * i + j << " shift=" << s << " delay=" << ent.delay
                     << " switch=" << ent.switch_at << "\n";
    }
}

void Core::start_entry(int64_t n)
{
    entry_started_ = true;
    entry_start_ = n;
    entries_[search_entry_].blocked = true;

    // latest marker at least four samples old
    auto it = std::upper_bound(markers_.begin(), markers_.end(), n - 4);
    entry_marker_ = it == markers_.begin() ? -1 : *(it - 1);
}

void Core::decide_entry(int64_t n)
{
    const int e = search_entry_;
    const int i = e >> 2, j = e & 3;
    Entry& ent = entries_[e];

    const bool frame = entry_marker_ >= 0 && entry_start_ - entry_marker_ <= A_MAX;
    SearchResult found;
    if (frame) {
        const int64_t m = entry_marker_;
        found = correlate(&hist_i_[j][m], &hist_q_[j][m], i, int(regs_.search_ratio));
        ent.last_lag = found.lag;
    }

    if (frame && found.pass) {
        const int target = std::clamp(F - 1 - found.lag - found.half, D_MIN, D_MAX);
        if (events_)
            *events_ << n << " search " << e << " marker=" << entry_marker_ << " lag=" << found.lag
                     << " result=pass delay=" << target << "\n";
        if (events_ && regs_.load_enable())
            *events_ << n << " classify " << e << " neighbour=" << found.neighbour << " peak=" << found.power[found.lag]
                     << " bin=" << found.bin << "\n";
        // without adaptation the weights hold nothing worth projecting
        const bool untrained = mode_ == SEARCH || mode_ == IDLE;
        ent.blocked = false;
        if (target != ent.delay || untrained) {
            ent.warming = true;
            ent.search_switch = true;
            ent.shift = target - ent.delay;
            ent.peak_load = untrained || std::abs(ent.shift) > 2;
            ent.peak_tap = 1 + found.half;
            ent.peak_bin = regs_.load_enable() ? found.bin : 0;
            ent.peak_weight = found.weight;
            ent.new_delay = target;
            ent.switch_at = n + W;

            // a fresh window is trained before it is evaluated
            if (ent.peak_load) {
                ent.blocked = true;
                pass_loaded_ = true;
            }
        }
    } else {
        ent.blocked = false;
        search_failures_ = saturating_increment(search_failures_);
        ent.search_failed = true;
        if (events_) {
            *events_ << n << " search " << e << " marker=" << (frame ? entry_marker_ : -1);
            if (frame) *events_ << " lag=" << found.lag << " result=fail\n";
            else *events_ << " result=noframe\n";
        }
    }
}

void Core::search_step(int64_t n)
{
    if (!search_running_ && search_pending_ && hold_ == 0) {
        search_running_ = true;
        search_pending_ = false;
        pass_loaded_ = false;
        search_entry_ = 0;
        for (Entry& e : entries_) e.search_failed = e.shift_refused = false;
        if (events_) *events_ << n << " pass start\n";
        start_entry(n);
    } else if (search_running_ && !entry_started_ && hold_ == 0) {
        start_entry(n);
    }

    if (search_running_ && entry_started_ && n == entry_start_ + T_SEARCH - 1) {
        decide_entry(n);
        entry_started_ = false;
        if (++search_entry_ == 16) {
            search_running_ = false;
            search_entry_ = 0;
            pass_completed_ = true;
            if (events_) *events_ << n << " pass end\n";
        }
    }
}

void Core::apply_switches(int64_t n)
{
    for (int e = 0; e < 16; e++) {
        Entry& ent = entries_[e];
        if (!ent.warming || ent.switch_at != n) continue;
        ent.warming = false;
        ent.delay = ent.new_delay;

        Cplx weight[4];
        if (ent.peak_load) {
            load(ent.peak_bin, ent.peak_tap, ent.peak_weight, weight);
        } else {
            project(ent.shift, ent.weight, weight);
        }
        for (int k = 0; k < 4; k++) {
            ent.weight[k] = weight[k];
            ent.reload[k] = true;
        }
        last_switch_[e >> 2] = n;

        const char* kind = !ent.peak_load ? "project" : ent.peak_bin ? "fraction" : "peak";
        if (ent.search_switch) {
            if (events_) *events_ << n << " switch " << e << " kind=search delay=" << ent.delay << " load=" << kind << "\n";
        } else {
            recenter_count_ = saturating_increment(recenter_count_);
            if (events_) *events_ << n << " switch " << e << " kind=recenter delay=" << ent.delay << " load=" << kind << "\n";
        }
    }
}

void Core::update_mode(int64_t n, bool output_marker)
{
    int next = mode_;
    if (mode_ == TRAIN) {
        if (output_marker) train_count_++;
        if (train_count_ >= regs_.train_frames) next = TRACK;
    }
    if (pass_completed_ && (mode_ == SEARCH || (mode_ != IDLE && pass_loaded_))) {
        next = TRAIN;
        train_count_ = 0;
    }
    if (force_train_) {
        next = TRAIN;
        train_count_ = 0;
    }
    if (force_track_) next = TRACK;
    force_train_ = force_track_ = false;
    pass_completed_ = false;

    if (next == TRACK && mode_ != TRACK) {
        for (Entry& e : entries_) e.blocked = false;
        start_stages(n);
    }

    if (next != mode_ && events_) *events_ << n << " mode " << mode_name[next] << "\n";
    mode_ = next;
}

}
