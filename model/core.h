#pragma once

#include <cstdint>
#include <ostream>
#include <string>
#include <vector>

#include "fixed.h"

namespace eq {

enum Mode { IDLE = 0, SEARCH = 1, TRAIN = 2, TRACK = 3 };

struct InputSample {
    int marker = 0;
    int restart = 0;
    Cplx x[4];
};

struct OutputSample {
    int marker = 0;
    Cplx out[4];
};

struct Registers {
    uint32_t control = 0xF;
    uint32_t mu_train = 5;
    uint32_t mu_track = 7;
    uint32_t energy_beta = 8;
    uint32_t recenter_tau = 10;
    uint32_t search_ratio = 14;
    uint32_t train_frames = 1;
    uint32_t phase_kp = 2;
    uint32_t phase_ki = 11;
    uint32_t acquire = 0x000066;

    bool auto_start() const { return control & 1; }
    bool lms_enable() const { return control & 2; }
    bool recenter_enable() const { return control & 4; }
    bool phase_enable() const { return control & 8; }

    uint32_t mu_acquire() const { return acquire & 0x1F; }
    bool leak_enable() const { return acquire & 0x20; }
    bool load_enable() const { return acquire & 0x40; }
    uint32_t stage_length() const { return (acquire >> 8) & 0xFFF; }
};

struct Entry {
    int delay = D_DEF;
    Cplx weight[4];
    int64_t energy[4] = {0, 0, 0, 0};

    bool reload[4] = {false, false, false, false};

    bool warming = false;
    bool search_switch = false;
    bool peak_load = false;
    int shift = 0;
    int new_delay = 0;
    int64_t switch_at = 0;
    int peak_tap = 0;
    int peak_bin = 0;
    Cplx peak_weight;

    bool waiting = false;
    bool blocked = false;
    bool search_failed = false;
    bool shift_refused = false;
    int last_lag = 0;
};

// first acquisition stage of one stream
struct Stage {
    uint32_t step = 0;
    bool running = false;
    int64_t symbols = 0;
};

// per-sample values for the probe
struct StreamProbe {
    Cplx y, z, e;
};

class Core {
public:
    Core();

    // false for an unknown register name
    bool write_register(const std::string& name, uint32_t value);
    void reset();

    OutputSample step(const InputSample& in);

    void set_events(std::ostream* events) { events_ = events; }

    // state as seen by the last step, before its end-of-period updates
    int64_t sample_index() const { return n_; }
    const StreamProbe& probe(int stream) const { return probe_[stream]; }
    int probe_mode() const { return probe_mode_; }
    int probe_hold() const { return probe_hold_; }
    int probe_delay(int entry) const { return probe_delay_[entry]; }
    Cplx probe_weight(int entry, int tap) const { return probe_weight_[entry][tap]; }

    uint32_t search_failures() const { return search_failures_; }
    uint32_t recenter_count() const { return recenter_count_; }
    uint32_t refusal_count() const { return refusal_count_; }
    uint32_t acquire_status() const;

private:
    Cplx sample(int antenna, int64_t index) const;
    Entry& entry(int stream, int antenna) { return entries_[4 * stream + antenna]; }
    bool reference_applies(int64_t u) const;
    int step_size(int stream) const;
    void lms_update(int64_t n, int64_t u);
    void stage_step(int64_t n, int64_t u);
    void start_stages(int64_t n);
    void stage_event(int64_t n, int stream, const char* change);
    void phase_loop(int64_t n, int64_t u);
    void recenter(int64_t n, int64_t u);
    void search_step(int64_t n);
    void start_entry(int64_t n);
    void decide_entry(int64_t n);
    void apply_switches(int64_t n);
    void update_mode(int64_t n, bool output_marker);

    Registers regs_;
    std::ostream* events_ = nullptr;

    // history of the whole run, so the search can read any offset
    std::vector<int32_t> hist_i_[4], hist_q_[4];
    std::vector<int64_t> markers_;
    std::vector<uint8_t> marker_flags_;
    std::vector<Cplx> error_[4];
    std::vector<int64_t> phase_error_[4];
    std::vector<uint8_t> reference_[4];

    int64_t n_ = 0;
    int mode_ = SEARCH;
    int hold_ = R_HOLD;
    int64_t frame_position_ = 4095;
    uint32_t train_count_ = 0;
    bool force_train_ = false;
    bool force_track_ = false;

    Entry entries_[16];
    int64_t theta_[4] = {0, 0, 0, 0};
    int64_t nu_[4] = {0, 0, 0, 0};
    Stage stages_[4];
    int pilot_i_[4][N_PILOT], pilot_q_[4][N_PILOT];

    bool search_pending_ = false;
    bool search_running_ = false;
    bool entry_started_ = false;
    bool pass_completed_ = false;
    bool pass_loaded_ = false;
    int search_entry_ = 0;
    int64_t entry_start_ = 0;
    int64_t entry_marker_ = -1;

    // last period whose end applied a switch of the stream
    int64_t last_switch_[4];

    uint32_t search_failures_ = 0;
    uint32_t recenter_count_ = 0;
    uint32_t refusal_count_ = 0;

    StreamProbe probe_[4];
    int probe_mode_ = 0;
    int probe_hold_ = 0;
    int probe_delay_[16];
    Cplx probe_weight_[16][4];
};

}
