// Encoder port monitor of the core testbench
#pragma once

#include "tb_sim.h"

constexpr uint16_t BLACK = 0x1080;

struct Geometry {
    int width = 0, height = 0, line_len = 0, h_start = 0;
    bool operator==(const Geometry& other) const {
        return width == other.width && height == other.height && line_len == other.line_len &&
               h_start == other.h_start;
    }
};

struct PortFrame {
    int port = 0;
    int64_t start_cycle = 0;
    ps_t start_time = 0;
    Geometry geometry;
    int lines = 0;
    bool complete = false;
    bool cut = false;
    bool real = false;
    int real_lines = 0;
    int black_after_real = 0;
    int black_before_real = 0;
    int loss_lines = 0;
    std::vector<uint16_t> data;
    std::vector<char> black;
    int64_t source_frame = -1;
    int set = -1;
    int alias = -1;
    bool matched = false;
    bool excused = false;
    int late_lines = 0;
    bool illegal = false;
    // lines that differ from the first set compared
    std::vector<int> bad_lines;
};

// Line structure of one port. The geometry is not known at fs, so every
// allowed geometry is a candidate until a line contradicts it.
class PortMonitor {
public:
    int port = 0;
    std::vector<Geometry> allowed;
    Checks* checks = nullptr;
    // Takes a line fault or a cut frame between two times and returns true if
    // a reset window of the channel allows it or has reported it under its own name.
    std::function<bool(ps_t, ps_t, bool, const std::string&)> excuse;
    std::function<void(PortFrame&)> finished;
    std::vector<ps_t> faults;

    std::string group() const { return format("port %d lines", port); }

    void sample(int64_t cycle, ps_t now, bool lv, bool fs, uint16_t data) {
        if (!lv && data != BLACK)
            bad(now, format("data 0x%04x with line valid low at cycle %ld", data, (long)cycle));
        if (fs && prev_fs_) bad(now, format("frame sync high for two clocks at cycle %ld", (long)cycle));

        if (fs) {
            if (prev_lv_ && lv) bad(now, "frame sync inside a line");
            if (in_frame_) end_frame(now, false);
            open_frame(cycle, now);
        }

        if (lv && !prev_lv_) line_rise(cycle, now);
        if (lv && in_line_ && frame_.lines < (int)max_height_) {
            frame_.data.push_back(data);
            if (data != BLACK) line_black_ = false;
        }
        if (!lv && prev_lv_) line_fall(cycle, now);

        prev_lv_ = lv;
        prev_fs_ = fs;
    }

    void finish_run(ps_t now) {
        if (in_frame_) end_frame(now, true);
    }

    // start of the frame in progress, or of the last one
    int64_t last_start() const {
        if (in_frame_) return frame_.start_cycle;
        return frames.empty() ? -1 : frames.back().start_cycle;
    }

    std::vector<PortFrame> frames;

private:
    bool prev_lv_ = false, prev_fs_ = false;
    bool in_frame_ = false, in_line_ = false, line_black_ = true;
    int64_t line_start_ = 0;
    std::vector<int> candidates_;
    size_t max_height_ = 0;
    PortFrame frame_;

    void bad(ps_t now, const std::string& message) {
        std::string text = format("port %d: %s (%.3f us)", port, message.c_str(), now * 1e-6);
        faults.push_back(now);
        if (excuse && excuse(now, now, false, text)) return;
        checks->fail(group(), text);
    }

    void open_frame(int64_t cycle, ps_t now) {
        frame_ = PortFrame();
        frame_.port = port;
        frame_.start_cycle = cycle;
        frame_.start_time = now;
        candidates_.clear();
        max_height_ = 0;
        for (size_t i = 0; i < allowed.size(); i++) {
            candidates_.push_back((int)i);
            max_height_ = std::max(max_height_, (size_t)allowed[i].height);
        }
        in_frame_ = true;
        in_line_ = false;
    }

    void line_rise(int64_t cycle, ps_t now) {
        if (!in_frame_) {
            bad(now, format("line valid outside a frame at cycle %ld", (long)cycle));
            in_line_ = false;
            return;
        }
        int64_t offset = cycle - frame_.start_cycle;
        int k = frame_.lines;
        std::vector<int> keep;
        for (int i : candidates_) {
            const Geometry& g = allowed[i];
            if (k < g.height && offset == (int64_t)k * g.line_len + g.h_start) keep.push_back(i);
        }
        if (keep.empty()) {
            bad(now, format("line %d starts %ld clocks after frame sync, no geometry fits", k, (long)offset));
            in_line_ = false;
            return;
        }
        candidates_ = keep;
        in_line_ = true;
        line_black_ = true;
        line_start_ = cycle;
    }

    void line_fall(int64_t cycle, ps_t now) {
        if (!in_line_) return;
        in_line_ = false;
        int64_t length = cycle - line_start_;
        std::vector<int> keep;
        for (int i : candidates_)
            if (allowed[i].width == length) keep.push_back(i);
        if (keep.empty()) {
            bad(now, format("line %d of %ld clocks", frame_.lines, (long)length));
            // drop the samples of the malformed line
            frame_.data.resize((size_t)frame_.lines * allowed[candidates_[0]].width);
            return;
        }
        checks->pass(group());
        candidates_ = keep;
        frame_.black.push_back(line_black_);
        frame_.lines++;
        if (frame_.lines == allowed[candidates_[0]].height) {
            frame_.geometry = allowed[candidates_[0]];
            frame_.complete = true;
            close(now);
        }
    }

    void end_frame(ps_t now, bool run_end) {
        // a frame that is still open at fs or at the end of the run
        if (!run_end) {
            std::string text = format("port %d: frame from %.3f us cut after %d lines (%.3f us)", port,
                                      frame_.start_time * 1e-6, frame_.lines, now * 1e-6);
            faults.push_back(now);
            if (!(excuse && excuse(frame_.start_time, now, true, text))) checks->fail(group(), text);
            frame_.cut = true;
        }
        if (!candidates_.empty()) frame_.geometry = allowed[candidates_[0]];
        close(now);
    }

    void close(ps_t) {
        in_frame_ = false;
        in_line_ = false;
        bool seen_real = false;
        for (int i = 0; i < frame_.lines; i++) {
            if (!frame_.black[i]) {
                seen_real = true;
                frame_.real_lines++;
                frame_.black_after_real = 0;
            } else if (seen_real) {
                frame_.black_after_real++;
            } else {
                frame_.black_before_real++;
            }
        }
        frame_.real = seen_real;
        if (finished) finished(frame_);
        frame_.data.clear();
        frame_.data.shrink_to_fit();
        frames.push_back(frame_);
    }
};
