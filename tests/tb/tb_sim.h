// Clocks, source streams and the SPI master of the core testbench
#pragma once

#include <cstdint>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <string>
#include <vector>

using ps_t = int64_t;
constexpr ps_t NEVER = INT64_MAX;

// Check groups, one report line each
class Checks {
public:
    struct Group {
        long pass = 0;
        long fail = 0;
        std::vector<std::string> messages;
        std::vector<std::string> info;
    };

    Group& group(const std::string& name) {
        if (!groups_.count(name)) order_.push_back(name);
        return groups_[name];
    }
    void pass(const std::string& name) { group(name).pass++; }
    void fail(const std::string& name, const std::string& message) {
        Group& g = group(name);
        g.fail++;
        if (g.messages.size() < 6) g.messages.push_back(message);
        if (verbose && g.fail <= 20) fprintf(stderr, "FAIL %s: %s\n", name.c_str(), message.c_str());
    }
    void check(const std::string& name, bool ok, const std::string& message) {
        if (ok) pass(name); else fail(name, message);
    }
    void info(const std::string& name, const std::string& text) { group(name).info.push_back(text); }

    int report() const {
        int passed = 0;
        int failed = 0;
        for (const std::string& name : order_) {
            const Group& g = groups_.at(name);
            bool ok = g.fail == 0 && g.pass > 0;
            printf("%s %s: %ld checks, %ld failed", ok ? "PASS" : "FAIL", name.c_str(),
                   g.pass + g.fail, g.fail);
            if (g.pass + g.fail == 0) printf(" (nothing was checked)");
            printf("\n");
            for (const std::string& text : g.info) printf("    %s\n", text.c_str());
            for (const std::string& text : g.messages) printf("    - %s\n", text.c_str());
            if (ok) passed++; else failed++;
        }
        printf("%d passed, %d failed\n", passed, failed);
        return failed;
    }

    bool verbose = false;

private:
    std::map<std::string, Group> groups_;
    std::vector<std::string> order_;
};

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));

// A clock whose edge n lies at base + n x half period, computed exactly in
// integer picoseconds. The half period is 1e21 / (2 hz (1e9 + ppb)).
struct Clock {
    std::string name;
    int64_t hz = 0;
    int64_t ppb = 0;
    __int128 num = 0;
    __int128 den = 1;
    ps_t base = 0;
    int64_t edge = 0;
    bool level = false;
    bool running = true;
    bool stop_requested = false;
    int64_t rises = 0;

    void setup(const std::string& clock_name, int64_t nominal_hz, double ppm) {
        name = clock_name;
        hz = nominal_hz;
        ppb = (int64_t)(ppm * 1000.0);
        num = (__int128)1000000000000000000LL * 1000;
        den = (__int128)2 * hz * (1000000000LL + ppb);
    }
    ps_t cached = NEVER;
    int64_t cached_edge = -1;

    ps_t next() {
        if (!running) return NEVER;
        if (cached_edge != edge) {
            cached = base + (ps_t)((edge * num + den / 2) / den);
            cached_edge = edge;
        }
        return cached;
    }
    double period_ps() const { return 1e12 / ((double)hz * (1.0 + ppb * 1e-9)); }
    void resume(ps_t at) {
        base = at;
        edge = 0;
        cached_edge = -1;
        running = true;
        stop_requested = false;
    }
};

// A source bus stream: frame n comes from the stream file of frame n, and
// the word on the bus changes at each falling edge of the source clock.
struct Timing {
    int width = 0, height = 0, line_total = 0, frame_lines = 0, first_active = 0;
    int64_t frame_words() const { return (int64_t)line_total * frame_lines; }
    int64_t sav_offset() const { return (int64_t)line_total * first_active + line_total - 4 - width; }
};

struct Source {
    int channel = 0;
    Timing timing;
    std::vector<const std::vector<uint16_t>*> frames;
    int64_t position = 0;
    uint16_t word = 0x1080;
    std::map<int64_t, uint16_t> corrupt;
    std::map<int64_t, uint16_t> replace;
    std::map<int64_t, ps_t> first_active;
    int64_t beyond = -1;

    int64_t frame_of(int64_t pos) const { return pos / timing.frame_words(); }
    uint16_t fetch(int64_t pos) {
        int64_t n = frame_of(pos);
        int64_t offset = pos % timing.frame_words();
        if (n >= (int64_t)frames.size() && beyond < 0) beyond = n;
        uint16_t value = (*frames[n % frames.size()])[offset];
        auto swap = replace.find(pos);
        if (swap != replace.end()) value = swap->second;
        auto hit = corrupt.find(pos);
        if (hit != corrupt.end()) value ^= hit->second;
        return value;
    }
    void start(int64_t pos) {
        position = pos;
        word = fetch(position);
    }
    void fall() {
        position++;
        word = fetch(position);
    }
    void rise(ps_t now) {
        if (position % timing.frame_words() == timing.sav_offset())
            first_active[frame_of(position)] = now;
    }
};

// SPI master, mode 0, on its own time base
struct SpiTransfer {
    bool read = false;
    uint16_t address = 0;
    std::vector<uint32_t> data;
    int words = 0;
    ps_t gap_after = 0;
    std::function<void(const std::vector<uint32_t>&)> done;
};

class SpiMaster {
public:
    ps_t half = 74075;
    ps_t gap = 200000;
    int sclk = 0, cs_n = 1, mosi = 0;
    long transfers = 0;
    // chip select fall of the transfer in progress, or of the last one
    ps_t began = 0;
    Checks* checks = nullptr;

    void push(const SpiTransfer& transfer, ps_t now) {
        queue_.push_back(transfer);
        if (state_ == Idle && next_ == NEVER) next_ = std::max(now, ready_);
    }
    bool idle() const { return state_ == Idle && queue_.empty(); }
    ps_t next() const { return next_; }

    // One event at its time. miso and oe are the pin values before this instant.
    void step(ps_t now, int miso, int miso_oe) {
        if (state_ == Idle) {
            if (queue_.empty()) { next_ = NEVER; return; }
            current_ = queue_.front();
            queue_.pop_front();
            began = now;
            checks->check("spi framing", !miso_oe, format("spi_miso_oe high with chip select high at %.3f us", now * 1e-6));
            build_bits();
            cs_n = 0;
            sclk = 0;
            bit_ = 0;
            mosi = bits_[0];
            received_.assign(bits_.size(), 0);
            state_ = Rising;
            next_ = now + half;
            return;
        }
        if (state_ == Rising) {
            sclk = 1;
            received_[bit_] = miso;
            if (bit_ >= data_start_ && current_.read) {
                if (!miso_oe) oe_low_++;
            }
            state_ = Falling;
            next_ = now + half;
            return;
        }
        if (state_ == Falling) {
            sclk = 0;
            bit_++;
            if (bit_ < (int)bits_.size()) {
                mosi = bits_[bit_];
                state_ = Rising;
            } else {
                state_ = Release;
            }
            next_ = now + half;
            return;
        }
        // chip select up
        cs_n = 1;
        mosi = 0;
        state_ = Idle;
        transfers++;
        ready_ = now + (current_.gap_after ? current_.gap_after : gap);
        finish();
        next_ = queue_.empty() ? NEVER : ready_;
    }

private:
    enum State { Idle, Rising, Falling, Release };
    State state_ = Idle;
    std::deque<SpiTransfer> queue_;
    SpiTransfer current_;
    std::vector<int> bits_;
    std::vector<int> received_;
    int bit_ = 0;
    int data_start_ = 0;
    long oe_low_ = 0;
    ps_t next_ = NEVER;
    ps_t ready_ = 0;

    void add_byte(uint8_t value) {
        for (int i = 7; i >= 0; i--) bits_.push_back((value >> i) & 1);
    }
    void build_bits() {
        bits_.clear();
        add_byte(current_.read ? 0x03 : 0x02);
        add_byte(current_.address >> 8);
        add_byte(current_.address & 0xff);
        if (current_.read) {
            add_byte(0);
            data_start_ = 32;
            for (int w = 0; w < current_.words; w++)
                for (int b = 0; b < 4; b++) add_byte(0);
        } else {
            data_start_ = 24;
            for (uint32_t value : current_.data)
                for (int b = 3; b >= 0; b--) add_byte(value >> (8 * b));
        }
        oe_low_ = 0;
    }
    void finish() {
        if (!current_.read) {
            if (current_.done) current_.done({});
            return;
        }
        bool turnaround_zero = true;
        for (int i = 24; i < 32; i++) turnaround_zero &= received_[i] == 0;
        checks->check("spi framing", turnaround_zero,
                      format("read of 0x%04x: turnaround byte not zero", current_.address));
        checks->check("spi framing", oe_low_ == 0,
                      format("read of 0x%04x: spi_miso_oe low on %ld data bits", current_.address, oe_low_));
        std::vector<uint32_t> words;
        for (int w = 0; w < current_.words; w++) {
            uint32_t value = 0;
            for (int i = 0; i < 32; i++) value = value << 1 | received_[32 + 32 * w + i];
            words.push_back(value);
        }
        if (current_.done) current_.done(words);
    }
};
