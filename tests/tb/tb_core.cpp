// Self-checking top-level testbench of scl_core
#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <fstream>
#include <memory>
#include <set>
#include <sstream>

#include <verilated.h>
#include <verilated_syms.h>
#if VM_COVERAGE
#include <verilated_cov.h>
#endif
#if VM_TRACE
#include <verilated_fst_c.h>
#endif

#include "Vscl_core.h"
#include "tb_ports.h"

std::string format(const char* fmt, ...) {
    char buffer[1024];
    va_list args;
    va_start(args, fmt);
    vsnprintf(buffer, sizeof buffer, fmt, args);
    va_end(args);
    return buffer;
}

using Write = std::pair<uint16_t, uint32_t>;

// The start event crosses a toggle synchronizer and the flywheel and port
// registers, so a port frame may start this many pixel clocks after D lines.
static const double SYNC_CLOCKS = 16;

// scl_top registers the source bus in its input cells and every port output
// in its output cells (rtl/scl_top.v), so at the pins the SAV comes one source
// clock earlier and frame sync one pixel clock later than at scl_core. The
// latency rule applies at the pins, where SYNC_CLOCKS becomes 16 + 1 + 0.5 at
// nominal clocks.
static const int PIN_INPUT_REGISTERS = 1;
static const int PIN_OUTPUT_REGISTERS = 1;
static const double SYNC_CLOCKS_AT_PINS = 17.5;

static const uint16_t CONTROL = 0x0001;
static const uint16_t COMMIT = 0x0002;
static const uint16_t STATUS = 0x0003;
static const uint16_t IRQ_STATUS = 0x0004;
static const uint16_t IRQ_ENABLE = 0x0005;
static const uint32_t ID_VALUE = 0x5C1A0001;

static uint16_t channel_base(int channel) { return 0x0100 + 0x100 * channel; }

// shortest chip-select high time of the interface
static const ps_t MIN_CS_HIGH = 150000;

struct RegisterSet {
    std::string path;
    std::vector<Write> writes;
    int src_width = 0, src_height = 0, delay = 0, period = 0;
    Geometry geometry[4];

    // a set that changes only line lengths has the samples of an earlier one
    int samples_of = -1;
    bool late_planned = false;

    // a set that the register side flags need not show on every port
    bool flagged = false;

    // crop window of each rendition as written, and the model's verdict
    int window_x0[4] = {0, 0, 0, 0};
    int window_width[4] = {0, 0, 0, 0};
    bool legal[4] = {true, true, true, true};
    bool cropped() const {
        for (int width : window_width)
            if (width) return true;
        return false;
    }
};

// A stretch around a reset in which port line faults and cut frames are
// reported under the reset's own name
struct Window {
    ps_t from = 0;
    ps_t to = NEVER;
    std::string group;
};

// After a loss or a soft reset the ports must run black frames from the flywheel
struct Loss {
    ps_t at;
    std::string group;
};

// After a fault or a reset every port of the channel must come back bit-exact
struct Recovery {
    std::string name;
    ps_t at;
    int frames;
};

struct Channel {
    RegisterSet reset;
    std::vector<RegisterSet> sets;
    std::vector<std::string> streams;

    // commits as the ports see them
    int pending = -1;
    int port_set[4] = {-1, -1, -1, -1};
    std::map<int, std::map<int, int64_t>> switch_frame;
    std::map<int, ps_t> commit_time;

    // faults, losses and resets, and what each allows or demands
    std::vector<ps_t> disturb;
    std::vector<Loss> losses;
    std::vector<int64_t> cuts;
    std::vector<Window> windows;
    std::vector<Window> quiet;
    std::map<int64_t, std::string> excused;
    std::vector<Window> unchecked;
    std::vector<Recovery> recoveries;
    bool status_exempt = false;
    bool overruns_bounded = false;
    bool late_counted = false;
    int errors_injected = 0;
    bool errors_exact = true;

};

static std::vector<Write> read_register_file(const std::string& path) {
    std::vector<Write> writes;
    std::ifstream in(path);
    if (!in) throw std::runtime_error("cannot read " + path);
    std::string line;
    int number = 0;
    while (std::getline(in, line)) {
        number++;
        size_t hash = line.find('#');
        if (hash != std::string::npos) line.erase(hash);
        std::istringstream fields(line);
        std::string address, data, extra;
        if (!(fields >> address)) continue;
        if (!(fields >> data) || (fields >> extra) || address.size() != 4 || data.size() != 8)
            throw std::runtime_error(format("%s:%d: expected 'AAAA DDDDDDDD'", path.c_str(), number));
        writes.push_back({(uint16_t)std::stoul(address, nullptr, 16), (uint32_t)std::stoul(data, nullptr, 16)});
    }
    return writes;
}

// Consecutive addresses go out as one auto-increment burst
static std::vector<SpiTransfer> bursts(const std::vector<Write>& writes) {
    std::vector<SpiTransfer> result;
    for (const Write& write : writes) {
        if (!result.empty()) {
            SpiTransfer& last = result.back();
            if (last.address + last.data.size() == write.first && write.first != COMMIT &&
                last.address != COMMIT && write.first != CONTROL && last.data.size() < 64) {
                last.data.push_back(write.second);
                continue;
            }
        }
        SpiTransfer transfer;
        transfer.address = write.first;
        transfer.data.push_back(write.second);
        result.push_back(transfer);
    }
    return result;
}

struct Options {
    std::string manifest;
    std::string scenario = "startup";
    double ppm_src[2] = {100, -100};
    double ppm_osc = -50;
    std::string coverage;
    bool verbose = false;
    int frame_reads = 0;
    double stop_ms = 0;
    std::string dump_dir;
    double program_delay_us = 5;
    std::string trace;
    double trace_from_ms = 0, trace_to_ms = 1e9;
    std::string plant;
};

class Bench {
public:
    Options options;
    Checks checks;
    Timing timing;
    int expect_frames = 0;
    std::string expect_dir;
    Channel channels[2];
    std::map<std::string, std::vector<uint16_t>> stream_data;
    std::map<std::string, std::vector<uint16_t>> expect_cache;

    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vscl_core> top;
    Clock clocks[5];
    Clock& src_clock(int c) { return clocks[c]; }
    Clock& eng() { return clocks[2]; }
    Clock& pix() { return clocks[3]; }
    Clock& reg() { return clocks[4]; }
    Source sources[2];
    SpiMaster spi;
    PortMonitor monitors[8];
    ps_t now = 0;
    int64_t pix_cycle = 0;

    // scheduled source clock events
    struct Timed {
        ps_t at;
        std::function<void()> action;
    };
    std::vector<Timed> timed;
    std::vector<std::pair<ps_t, ps_t>> stalls[2];

    // scenario steps
    struct Step {
        std::string name;
        std::function<bool()> poll;
        double timeout_frames;
    };
    std::vector<Step> steps;
    size_t step_index = 0;
    ps_t step_begin = 0;
    bool step_started = false;
    bool stop = false;
    bool aborted = false;
    std::map<std::string, uint32_t> readings;
    std::map<std::string, ps_t> read_times;

    void load() {
        std::ifstream in(options.manifest);
        if (!in) throw std::runtime_error("cannot read " + options.manifest);
        std::string line;
        int channel = -1;
        RegisterSet* current = nullptr;
        while (std::getline(in, line)) {
            std::istringstream fields(line);
            std::string key;
            fields >> key;
            if (key == "timing") {
                fields >> timing.width >> timing.height >> timing.line_total >> timing.frame_lines >>
                    timing.first_active;
            } else if (key == "frames") {
                fields >> expect_frames;
            } else if (key == "expect") {
                fields >> expect_dir;
            } else if (key == "channel") {
                fields >> channel;
            } else if (key == "stream") {
                int n;
                std::string path;
                fields >> n >> path;
                channels[channel].streams.push_back(path);
            } else if (key == "reset" || key == "set") {
                if (key == "reset") {
                    current = &channels[0].reset;
                } else {
                    int k;
                    channels[channel].sets.emplace_back();
                    current = &channels[channel].sets.back();
                    fields >> k >> current->path;
                    current->writes = read_register_file(current->path);
                }
                fields >> current->src_width >> current->src_height >> current->delay >> current->period;
            } else if (key == "rendition") {
                int r;
                Geometry g;
                fields >> r >> g.width >> g.height >> g.line_len >> g.h_start;
                current->geometry[r] = g;
            } else if (key == "window") {
                int r, legal;
                fields >> r;
                fields >> current->window_x0[r] >> current->window_width[r] >> legal;
                current->legal[r] = legal != 0;
            }
        }
        channels[1].reset = channels[0].reset;
        for (int c = 0; c < 2; c++) {
            if (channels[c].sets.empty() || channels[c].streams.empty())
                throw std::runtime_error(format("manifest has no sets or streams for channel %d", c));
            for (const std::string& path : channels[c].streams) {
                if (stream_data.count(path)) continue;
                std::ifstream data(path, std::ios::binary);
                if (!data) throw std::runtime_error("cannot read " + path);
                std::vector<uint16_t> words(timing.frame_words());
                data.read((char*)words.data(), words.size() * 2);
                if (data.gcount() != (std::streamsize)(words.size() * 2))
                    throw std::runtime_error("short stream " + path);
                stream_data[path] = std::move(words);
            }
        }
    }

    const std::vector<uint16_t>* expected(int c, int k, int r, int64_t n) {
        if (channels[c].sets[k].samples_of >= 0) k = channels[c].sets[k].samples_of;
        std::string name = format("%s/ch%d_set%d_r%d_f%ld.hex", expect_dir.c_str(), c, k, r, (long)n);
        auto hit = expect_cache.find(name);
        if (hit != expect_cache.end()) return &hit->second;
        std::ifstream in(name);
        if (!in) return nullptr;
        std::vector<uint16_t> words;
        std::string line;
        while (std::getline(in, line)) words.push_back((uint16_t)std::stoul(line, nullptr, 16));
        return &(expect_cache[name] = std::move(words));
    }

    // ------------------------------------------------------------------
    // set-up

    void build(int argc, char** argv) {
        context = std::make_unique<VerilatedContext>();
        context->commandArgs(argc, argv);
#if VM_TRACE
        context->traceEverOn(true);
#endif
        top = std::make_unique<Vscl_core>(context.get());

        src_clock(0).setup("src0", 148500000, options.ppm_src[0]);
        src_clock(1).setup("src1", 148500000, options.ppm_src[1]);
        eng().setup("eng", 90000000, options.ppm_osc);
        pix().setup("pix", 74250000, options.ppm_osc);
        reg().setup("reg", 27000000, options.ppm_osc);

        // The clocks start with unrelated phases.
        const ps_t phase[5] = {1100, 3700, 2300, 500, 7900};
        for (int i = 0; i < 5; i++) clocks[i].base = phase[i];

        spi.checks = &checks;
        spi.gap = 160000;

        for (int c = 0; c < 2; c++) {
            Source& s = sources[c];
            s.channel = c;
            s.timing = timing;
            for (const std::string& path : channels[c].streams) s.frames.push_back(&stream_data[path]);
        }
        // sources start part-way into frame 0
        sources[0].start(60LL * timing.line_total + 17);
        sources[1].start(97LL * timing.line_total + 251);

        for (int p = 0; p < 8; p++) {
            Channel& ch = channels[p / 4];
            PortMonitor& m = monitors[p];
            m.port = p;
            m.checks = &checks;
            m.allowed.push_back(ch.reset.geometry[p % 4]);
            for (const RegisterSet& set : ch.sets) {
                bool known = false;
                for (const Geometry& g : m.allowed) known |= g == set.geometry[p % 4];
                if (!known) m.allowed.push_back(set.geometry[p % 4]);
            }
            m.excuse = [this, p](ps_t t0, ps_t t1, bool, const std::string& text) {
                return window_fault(p / 4, t0, t1, text);
            };
            m.finished = [this](PortFrame& frame) { frame_done(frame); };
        }

        // a port that never shows a frame must still fail
        for (int p = 0; p < 8; p++) {
            checks.group(monitors[p].group());
            checks.group(format("port %d compare", p));
        }

        // The board reset rises after power-up, so that flops with an
        // asynchronous reset see its edge even where their clock is stopped.
        top->rst_src0 = top->rst_src1 = top->rst_eng = top->rst_pix = top->rst_reg = 0;
        top->spi_cs_n = 1;
        top->spi_sclk = 0;
        top->spi_mosi = 0;
        top->src0_data = sources[0].word;
        top->src1_data = sources[1].word;
        top->clk_src0 = top->clk_src1 = top->clk_eng = top->clk_pix = top->clk_reg = 0;
        top->eval();
        top->rst_src0 = top->rst_src1 = top->rst_eng = top->rst_pix = top->rst_reg = 1;
        top->eval();
    }

    bool window_fault(int c, ps_t t0, ps_t t1, const std::string& text) {
        for (Window& window : channels[c].windows) {
            if (t1 < window.from || t0 > window.to) continue;
            checks.fail(window.group, text);
            return true;
        }
        return false;
    }

    // Frames of channel c that start in such a stretch are checked for whole
    // lines only. A bit-exact frame still counts as one.
    std::string unchecked_group(int c, ps_t t) const {
        for (const Window& window : channels[c].unchecked)
            if (t >= window.from && t < window.to) return window.group;
        return "";
    }

    double source_line_ps(int c) { return src_clock(c).period_ps() * timing.line_total; }
    double frame_ps() { return src_clock(0).period_ps() * timing.frame_words(); }

    // Pin register delay in pixel clocks, from the SAV at the source pins to
    // frame sync at the port pins
    double pin_offset(int c) {
        return PIN_OUTPUT_REGISTERS + PIN_INPUT_REGISTERS * src_clock(c).period_ps() / pix().period_ps();
    }

    // Pixel clocks from the SAV of line D of source frame n to a frame sync
    // at scl_core, seen at the pins
    double pins_after_line_d(int c, ps_t start, int64_t n, int delay) {
        double core = (start - sources[c].first_active[n] - delay * source_line_ps(c)) / pix().period_ps();
        return core + pin_offset(c);
    }

    // ------------------------------------------------------------------
    // frame checks

    int64_t associate(int c, ps_t start, int delay) {
        double limit = start - delay * source_line_ps(c);
        int64_t best = -1;
        for (const auto& entry : sources[c].first_active)
            if (entry.second <= limit) best = entry.first;
        return best;
    }

    void frame_done(PortFrame& frame) {
        int c = frame.port / 4;
        int r = frame.port % 4;
        Channel& ch = channels[c];
        std::string compare = format("port %d compare", frame.port);
        if (illegal_window_frame(frame)) return;
        if (!frame.complete || !frame.real) return;

        int delay = shortest_delay(c);
        frame.source_frame = associate(c, frame.start_time, delay);
        if (frame.source_frame < 0) {
            checks.fail(compare, format("real frame at %.3f us has no source frame", frame.start_time * 1e-6));
            return;
        }
        if (frame.source_frame >= expect_frames) {
            checks.fail(compare, format("source frame %ld is beyond the expected frames", (long)frame.source_frame));
            return;
        }

        // Black lines in a real frame are late bands, except in a frame that
        // a loss or a soft reset cut. A frame that a fault hit is only noted.
        int black_lines = 0;
        for (char b : frame.black) black_lines += b;
        bool tail_ok = fault_cut(c, frame);
        if (tail_ok) frame.loss_lines = black_lines;
        bool planned = false;
        for (const RegisterSet& set : ch.sets) planned |= set.late_planned && set.geometry[r] == frame.geometry;
        auto hit = ch.excused.find(frame.source_frame);
        std::string excuse = hit != ch.excused.end() ? hit->second : unchecked_group(c, frame.start_time);
        frame.excused = !excuse.empty();
        if (black_lines && !tail_ok) {
            frame.late_lines = black_lines;
            if (frame.excused)
                checks.info(excuse, format("port %d source frame %ld, hit by the fault: %d black lines",
                                                frame.port, (long)frame.source_frame, black_lines));
            else if (!planned)
                checks.fail(format("ch%d late bands", c),
                            format("port %d frame %ld: %d black lines in a real frame (%s)", frame.port,
                                   (long)frame.source_frame, black_lines, black_ranges(frame).c_str()));
        } else if (!frame.excused) {
            checks.pass(format("ch%d late bands", c));
        }

        // try the set in force, then the pending one
        std::vector<int> candidates;
        if (ch.port_set[r] >= 0) candidates.push_back(ch.port_set[r]);
        if (ch.pending > ch.port_set[r]) candidates.push_back(ch.pending);
        if (candidates.empty()) {
            checks.fail(compare, format("real frame at %.3f us before any commit", frame.start_time * 1e-6));
            return;
        }
        std::string first_error;
        bool compared = false;
        for (int k : candidates) {
            const Geometry& g = ch.sets[k].geometry[r];
            if (!(g == frame.geometry)) {
                if (first_error.empty())
                    first_error = format("geometry %dx%d does not match set %d", frame.geometry.width,
                                         frame.geometry.height, k);
                continue;
            }
            const std::vector<uint16_t>* want = expected(c, k, r, frame.source_frame);
            if (!want) {
                checks.fail(compare, format("missing expect ch%d_set%d_r%d_f%ld", c, k, r, (long)frame.source_frame));
                return;
            }
            if (want->size() != (size_t)g.width * g.height) {
                checks.fail(compare, format("expect ch%d_set%d_r%d_f%ld has %zu words", c, k, r,
                                            (long)frame.source_frame, want->size()));
                return;
            }
            long mismatches = 0;
            std::string first;
            for (int line = 0; line < frame.lines; line++) {
                if (frame.black[line]) continue;
                bool differs = false;
                for (int x = 0; x < g.width; x++) {
                    size_t at = (size_t)line * g.width + x;
                    if (frame.data[at] != (*want)[at]) {
                        if (!mismatches)
                            first = format("line %d column %d: 0x%04x, expected 0x%04x", line, x, frame.data[at],
                                           (*want)[at]);
                        mismatches++;
                        differs = true;
                    }
                }
                if (differs && !compared) frame.bad_lines.push_back(line);
            }
            compared = true;
            // Planted fault: the testbench expects port 3 to switch one kept frame late.
            if (mismatches == 0 && options.plant == "commit-frame" && r == 3 && k != ch.port_set[r] &&
                k > 0 && !planted_) {
                planted_ = true;
                first_error = format("set %d matches, but the planted fault holds port 3 on its old set", k);
                continue;
            }
            if (mismatches == 0) {
                frame.set = k;
                frame.matched = true;

                // a set that leaves this rendition alone cannot be seen switching
                if (ch.pending > k) {
                    const std::vector<uint16_t>* next = expected(c, ch.pending, r, frame.source_frame);
                    if (next && *next == *want && ch.sets[ch.pending].geometry[r] == g) frame.alias = ch.pending;
                }
                if (k != ch.port_set[r]) {
                    ch.switch_frame[k][r] = frame.source_frame;
                    ch.port_set[r] = k;
                }
                checks.pass(compare);
                return;
            }
            if (first_error.empty())
                first_error = format("set %d: %ld samples differ, first at %s", k, mismatches, first.c_str());
        }
        if (frame.excused) {
            checks.info(excuse, format("port %d source frame %ld, hit by the fault: %s", frame.port,
                                            (long)frame.source_frame, first_error.c_str()));
            return;
        }
        dump(frame, candidates.back());
        checks.fail(compare, format("frame at %.3f us, source frame %ld: %s", frame.start_time * 1e-6,
                                    (long)frame.source_frame, first_error.c_str()));
    }

    // black lines of a frame as ranges, such as "lines 3, 40-71"
    static std::string black_ranges(const PortFrame& frame) {
        std::string text;
        for (int line = 0; line < frame.lines; line++) {
            if (!frame.black[line] || (line && frame.black[line - 1])) continue;
            int last = line;
            while (last + 1 < frame.lines && frame.black[last + 1]) last++;
            text += format("%s%d", text.empty() ? "lines " : ", ", line);
            if (last > line) text += format("-%d", last);
        }
        return text.empty() ? "no black line" : text;
    }

    int dumps = 0;
    bool planted_ = false;

    // A failing frame goes to a hex file next to the log, for a look with the model
    void dump(const PortFrame& frame, int k) {
        if (options.dump_dir.empty() || dumps >= 16) return;
        dumps++;
        std::string name = format("%s/port%d_set%d_f%ld.hex", options.dump_dir.c_str(), frame.port, k,
                                  (long)frame.source_frame);
        FILE* out = fopen(name.c_str(), "w");
        if (!out) return;
        for (uint16_t word : frame.data) fprintf(out, "%04x\n", word);
        fclose(out);
    }

    // ------------------------------------------------------------------
    // crop windows

    // A frame is found from its start with the shortest D of the channel's
    // sets. Every frame starts at least that long after its own first active
    // line, and a set's D is at most six lines longer.
    int shortest_delay(int c) const {
        int delay = channels[c].sets[0].delay;
        for (const RegisterSet& set : channels[c].sets) delay = std::min(delay, set.delay);
        return delay;
    }

    int set_named(int c, const std::string& name) const {
        const std::vector<RegisterSet>& sets = channels[c].sets;
        for (size_t k = 0; k < sets.size(); k++) {
            const std::string& path = sets[k].path;
            if (path.size() >= name.size() + 1 && path.compare(path.size() - name.size(), name.size(), name) == 0 &&
                path[path.size() - name.size() - 1] == '/')
                return (int)k;
        }
        throw std::runtime_error(format("channel %d has no register set %s", c, name.c_str()));
    }

    // Set k of channel c with another D and the same samples
    int delay_set(int c, int k, int delay) {
        Channel& ch = channels[c];
        RegisterSet set = ch.sets[k];
        set.path = format("%s with D = %d", set.path.c_str(), delay);
        bool written = false;
        for (Write& write : set.writes) {
            if (write.first != channel_base(c) + 0x01) continue;
            write.second = (uint32_t)delay;
            written = true;
        }
        if (!written) throw std::runtime_error(set.path + ": the set does not write START_DELAY");
        set.delay = delay;
        set.samples_of = ch.sets[k].samples_of >= 0 ? ch.sets[k].samples_of : k;
        ch.sets.push_back(set);
        return (int)ch.sets.size() - 1;
    }

    // A frame of a rendition whose window is illegal in the set that it
    // belongs to. Its samples are not specified, so only its geometry and
    // start are checked. It counts as a real frame even when every line is
    // black, which the specification allows for that rendition.
    bool illegal_window_frame(PortFrame& frame) {
        int c = frame.port / 4;
        int r = frame.port % 4;
        Channel& ch = channels[c];
        if (!frame.complete) return false;
        int k = -1;
        for (int j : {ch.port_set[r], ch.pending}) {
            if (j < 0 || j < ch.port_set[r] || ch.sets[j].legal[r]) continue;
            if (ch.sets[j].geometry[r] == frame.geometry) k = j;
        }
        if (k < 0) return false;

        std::string group = format("port %d frames of an illegal window", frame.port);
        frame.illegal = true;
        frame.real = true;
        frame.set = k;
        frame.source_frame = associate(c, frame.start_time, shortest_delay(c));
        if (frame.source_frame < 0) {
            checks.fail(group, format("frame at %.3f us has no source frame", frame.start_time * 1e-6));
            return true;
        }
        if (k != ch.port_set[r]) {
            ch.switch_frame[k][r] = frame.source_frame;
            ch.port_set[r] = k;
        }

        double extra = pins_after_line_d(c, frame.start_time, frame.source_frame, ch.sets[k].delay);
        int black_lines = 0;
        for (char black : frame.black) black_lines += black;
        checks.check(group, extra >= 0 && extra <= SYNC_CLOCKS_AT_PINS,
                     format("source frame %ld starts D + %.2f pixel clocks after its first active line at the pins",
                            (long)frame.source_frame, extra));
        checks.info(group, format("source frame %ld: %d lines, %d of them black, D + %.2f pixel clocks at the pins",
                                  (long)frame.source_frame, frame.lines, black_lines, extra));
        return true;
    }

    int frames_on_set(int p, int k, ps_t since) const {
        int count = 0;
        for (const PortFrame& frame : monitors[p].frames) {
            if (frame.start_time < since || frame.set != k) continue;
            count += frame.illegal || frame.matched;
        }
        return count;
    }

    // Like wait_locked, with frames of an illegal window counted too
    void wait_on_set(int c, int k, int count, double timeout_frames, const std::string& what) {
        auto since = std::make_shared<ps_t>(0);
        add(format("%s: channel %d shows %d frames of set %d on every port", what.c_str(), c, count, k),
            [this, c, k, count, since]() {
                if (*since == 0) *since = now;
                for (int p = 4 * c; p < 4 * c + 4; p++)
                    if (frames_on_set(p, k, *since) < count) return false;
                return true;
            },
            timeout_frames);
    }

    // Reads return the WINDOW value written, odd bits included
    void check_window_readback(int c, int k) {
        action(format("read back the windows of channel %d set %d", c, k), [this, c, k]() {
            std::string group = format("ch%d WINDOW read-back", c);
            for (int r = 0; r < 4; r++) {
                uint16_t address = channel_base(c) + 0x17 + 0x10 * r;
                int64_t want = -1;
                for (const Write& write : channels[c].sets[k].writes)
                    if (write.first == address) want = write.second;
                if (want < 0) {
                    checks.fail(group, format("set %d does not write WINDOW of rendition %d", k, r));
                    continue;
                }
                queue_read(address, 1, [this, group, address, want](const std::vector<uint32_t>& words) {
                    checks.check(group, words[0] == (uint32_t)want,
                                 format("0x%04x reads 0x%08x, written 0x%08x", address, words[0], (uint32_t)want));
                });
            }
        });
        wait_spi("windows read back");
    }

    uint32_t reading(const std::string& tag, int c, const std::string& name, const std::string& group) {
        std::string key = format("%s ch%d %s", tag.c_str(), c, name.c_str());
        if (!readings.count(key)) {
            checks.fail(group, format("%s was not read %s", name.c_str(), tag.c_str()));
            return 0;
        }
        return readings[key];
    }

    // Counters of channel c across illegal set k. OVERRUNS may rise by at
    // most one a source row while the set is in force, and LATE of an
    // illegal rendition by at most the black lines that its port sent. LATE
    // of a legal rendition never rises, and no counter rises once the legal
    // set after it is in force.
    void check_illegal_counters(int c, int k, const std::string& before, const std::string& during,
                                const std::string& after, const std::string& last) {
        std::string group = format("ch%d counters across the illegal windows", c);
        const std::string tags[4] = {before, during, after, last};
        for (const std::string& tag : tags)
            if (!read_times.count(tag)) checks.fail(group, "status was never read " + tag);
        if (!read_times.count(before) || !read_times.count(after)) return;

        uint32_t overruns[4];
        for (int i = 0; i < 4; i++) overruns[i] = reading(tags[i], c, "OVERRUNS", group);
        double frames = (read_times[after] - read_times[before]) / frame_ps();
        long bound = (long)std::ceil(frames + 1) * timing.height;
        checks.info(group, format("OVERRUNS %u, %u, %u, %u at the four reads, at most %ld rows in %.1f source "
                                  "frames",
                                  overruns[0], overruns[1], overruns[2], overruns[3], bound, frames));
        checks.check(group, overruns[2] - overruns[0] <= (uint32_t)bound && overruns[1] >= overruns[0],
                     format("OVERRUNS rose from %u to %u with the illegal windows", overruns[0], overruns[2]));
        checks.check(group, overruns[3] == overruns[2],
                     format("OVERRUNS rose from %u to %u with the legal windows back", overruns[2], overruns[3]));

        for (int r = 0; r < 4; r++) {
            std::string name = format("LATE%d", r);
            uint32_t late[4];
            for (int i = 0; i < 4; i++) late[i] = reading(tags[i], c, name, group);
            long black = 0;
            for (const PortFrame& frame : monitors[4 * c + r].frames) {
                if (!frame.illegal || frame.set != k || frame.start_time >= read_times[after]) continue;
                for (char line : frame.black) black += line;
            }
            bool legal = channels[c].sets[k].legal[r];
            checks.info(group, format("%s %u, %u, %u, %u at the four reads, window %s, port %d sent %ld black "
                                      "lines of the illegal set",
                                      name.c_str(), late[0], late[1], late[2], late[3], legal ? "legal" : "illegal",
                                      4 * c + r, black));
            if (legal)
                checks.check(group, late[0] == late[1] && late[1] == late[2],
                             format("%s of a legal window rose from %u to %u", name.c_str(), late[0], late[2]));
            else
                checks.check(group, late[2] - late[0] <= (uint32_t)black && late[1] >= late[0],
                             format("%s rose from %u to %u, more than the %ld black lines of port %d",
                                    name.c_str(), late[0], late[2], black, 4 * c + r));
            checks.check(group, late[3] == late[2],
                         format("%s rose from %u to %u with the legal windows back", name.c_str(), late[2],
                                late[3]));
        }
    }

    // Every frame of channel c from the source frame on which set k took
    // effect is a bit-exact frame of set k without late lines.
    void check_bit_exact_from(int c, int k, const std::string& what) {
        std::string group = format("ch%d bit-exact from %s", c, what.c_str());
        auto hit = channels[c].switch_frame.find(k);
        if (hit == channels[c].switch_frame.end() || hit->second.empty()) {
            checks.fail(group, format("set %d never took effect", k));
            return;
        }
        int64_t from = NEVER;
        for (const auto& entry : hit->second) from = std::min(from, entry.second);
        checks.info(group, format("set %d took effect on source frame %ld", k, (long)from));
        for (int p = 4 * c; p < 4 * c + 4; p++) {
            int good = 0;
            for (const PortFrame& frame : monitors[p].frames) {
                if (!frame.complete || frame.source_frame < from) continue;
                bool ok = frame.matched && (frame.set == k || frame.alias == k) && frame.late_lines == 0;
                checks.check(group, ok,
                             format("port %d source frame %ld is %s", p, (long)frame.source_frame,
                                    frame.illegal     ? "a frame of the illegal set"
                                    : !frame.matched ? "not bit-exact"
                                                     : "late or of another set"));
                good += ok;
            }
            checks.check(group, good >= 2, format("port %d shows %d frames of set %d", p, good, k));
        }
    }

    // BUSY and FRAME_CYCLES read at each port 0 frame start once set k has
    // run a whole frame. The highest reading is a kept frame.
    void report_crop_busy(int c, int k) {
        std::string group = format("ch%d engine busy with crop windows", c);
        auto hit = channels[c].switch_frame.find(k);
        if (hit == channels[c].switch_frame.end() || !hit->second.count(0)) {
            checks.fail(group, format("set %d never took effect on port %d", k, 4 * c));
            return;
        }
        int64_t n = hit->second.at(0) + 1;
        if (!sources[c].first_active.count(n)) {
            checks.fail(group, format("source frame %ld never arrived", (long)n));
            return;
        }
        ps_t from = sources[c].first_active[n];
        double highest = 0;
        int count = 0;
        for (const BusyReading& r : busy_log[c]) {
            if (r.at < from || !r.cycles) continue;
            double fraction = (double)r.busy / r.cycles;
            checks.info(group, format("%.3f ms: BUSY %u FRAME_CYCLES %u, %.1f%%", r.at * 1e-9, r.busy, r.cycles,
                                      100 * fraction));
            highest = std::max(highest, fraction);
            count++;
        }
        checks.check(group, count > 0, format("no BUSY reading after source frame %ld", (long)n));
        if (count) checks.info(group, format("kept frames %.1f%% busy", 100 * highest));
    }

    // ------------------------------------------------------------------
    // simulation loop

    void pre_edge(int i, bool rising) {
        if (i < 2) {
            Source& s = sources[i];
            if (rising) s.rise(now);
            else s.fall();
        }
    }

    void apply_inputs() {
        top->src0_data = sources[0].word;
        top->src1_data = sources[1].word;
        top->spi_sclk = spi.sclk;
        top->spi_cs_n = spi.cs_n;
        top->spi_mosi = spi.mosi;
    }

    // A source clock stops after the fall that puts word hold_at on its bus,
    // and engine_watch runs after every engine clock edge.
    int64_t hold_at[2] = {-1, -1};
    std::function<void(int)> source_held;
    std::function<void()> engine_watch;

    ps_t released[5] = {-1, -1, -1, -1, -1};
    std::function<void()> register_released;

    void release_resets(int i) {
        // Each domain leaves reset on its own clock after a few cycles, so a
        // source whose clock is stopped stays in reset.
        static const int hold[5] = {12, 12, 10, 8, 6};
        if (clocks[i].rises != hold[i]) return;
        released[i] = now;
        switch (i) {
        case 0: top->rst_src0 = 0; break;
        case 1: top->rst_src1 = 0; break;
        case 2: top->rst_eng = 0; break;
        case 3: top->rst_pix = 0; break;
        case 4:
            top->rst_reg = 0;
            if (register_released) register_released();
            break;
        }
    }

    struct BusyReading {
        ps_t at;
        uint32_t busy, cycles;
    };
    std::vector<BusyReading> busy_log[2];

    bool model_level[5] = {false, false, false, false, false};

    // stretches in which irq_n must stay high
    struct IrqWatch {
        ps_t from = 0;
        ps_t to = NEVER;
        std::string group;
        long low_clocks = 0;
        ps_t first_low = 0;
    };
    std::vector<IrqWatch> irq_high;

#if VM_TRACE
    std::unique_ptr<VerilatedFstC> tracer;
    void trace_dump() {
        if (options.trace.empty()) return;
        if (!tracer && now >= options.trace_from_ms * 1e9) {
            tracer = std::make_unique<VerilatedFstC>();
            top->trace(tracer.get(), 99);
            tracer->open(options.trace.c_str());
        }
        if (tracer && now <= options.trace_to_ms * 1e9) tracer->dump((uint64_t)now);
    }
#else
    void trace_dump() {
        if (!options.trace.empty()) throw std::runtime_error("built without --trace-fst");
    }
#endif

    void set_clock(int i, bool level) {
        model_level[i] = level;
        switch (i) {
        case 0: top->clk_src0 = level; break;
        case 1: top->clk_src1 = level; break;
        case 2: top->clk_eng = level; break;
        case 3: top->clk_pix = level; break;
        case 4: top->clk_reg = level; break;
        }
    }

    void sample_ports() {
        pix_cycle++;

        // Outputs are registered behind a reset synchronizer, so they settle a
        // few clocks into the hard reset.
        if (pix_cycle <= 4) return;
        if (options.frame_reads && (top->port_fs & 1) && spi.idle())
            for (int c = 0; c < 2; c++)
                queue_read(channel_base(c) + 0x85, 2, [this, c](const std::vector<uint32_t>& words) {
                    busy_log[c].push_back({now, words[0], words[1]});
                });
        for (int p = 0; p < 8; p++) {
            uint32_t word = top->port_data[p / 2];
            uint16_t data = (uint16_t)(word >> (16 * (p % 2)));
            bool lv = (top->port_lv >> p) & 1;
            bool fs = (top->port_fs >> p) & 1;
            for (Window& window : channels[p / 4].quiet) {
                if (now < window.from || now > window.to) continue;
                if (data == BLACK)
                    checks.pass(window.group);
                else
                    checks.fail(window.group, format("port %d: data 0x%04x at %.3f us while in reset", p, data,
                                                     now * 1e-6));
            }
            monitors[p].sample(pix_cycle, now, lv, fs, data);
        }
        for (IrqWatch& watch : irq_high) {
            if (now < watch.from || now > watch.to || top->irq_n) continue;
            if (!watch.low_clocks) watch.first_low = now;
            watch.low_clocks++;
        }
    }

    void run() {
        while (!stop) {
            ps_t t = NEVER;
            for (Clock& clock : clocks) t = std::min(t, clock.next());
            t = std::min(t, spi.next());
            for (const Timed& event : timed) t = std::min(t, event.at);
            if (t == NEVER) throw std::runtime_error("no clock left");
            now = t;

            for (size_t e = 0; e < timed.size();) {
                if (timed[e].at == now) {
                    auto action = timed[e].action;
                    timed.erase(timed.begin() + e);
                    action();
                } else {
                    e++;
                }
            }
            if (spi.next() == now) spi.step(now, top->spi_miso, top->spi_miso_oe);

            // A falling edge is only evaluated together with the next rising
            // edge of any clock, which halves the evaluations. A clock that
            // rises again before that gets its fall evaluated first.
            bool rose[5] = {false, false, false, false, false};
            bool any_rise = false, refall = false;
            for (int i = 0; i < 5; i++) {
                Clock& clock = clocks[i];
                if (clock.next() != now) continue;
                clock.level = !clock.level;
                clock.edge++;
                pre_edge(i, clock.level);
                if (clock.level) {
                    clock.rises++;
                    rose[i] = any_rise = true;
                    refall |= model_level[i];
                } else {
                    release_resets(i);
                    if (clock.stop_requested) clock.running = false;
                    if (i < 2 && sources[i].position == hold_at[i]) {
                        clock.running = false;
                        hold_at[i] = -1;
                        if (source_held) source_held(i);
                    }
                }
            }
            if (!any_rise) continue;
            apply_inputs();
            if (refall) {
                for (int i = 0; i < 5; i++) set_clock(i, rose[i] ? false : clocks[i].level);
                top->eval();
            }
            for (int i = 0; i < 5; i++) set_clock(i, clocks[i].level);
            top->eval();
            trace_dump();
            if (rose[2] && engine_watch) engine_watch();

            if (rose[3]) {
                sample_ports();
                direct();
                if (options.stop_ms > 0 && now >= (ps_t)(options.stop_ms * 1e9)) {
                    checks.fail("scenario", format("stopped at %.3f ms by --stop-ms", now * 1e-9));
                    stop = true;
                }
            }
        }
        for (PortMonitor& m : monitors) m.finish_run(now);
    }

    // ------------------------------------------------------------------
    // scenario steps

    void direct() {
        if (step_index >= steps.size()) {
            stop = true;
            return;
        }
        Step& step = steps[step_index];
        if (!step_started) {
            step_started = true;
            step_begin = now;
            if (options.verbose) fprintf(stderr, "%10.3f us  %s\n", now * 1e-6, step.name.c_str());
        }
        if (step.poll()) {
            step_index++;
            step_started = false;
            return;
        }
        if (now - step_begin > step.timeout_frames * frame_ps()) {
            checks.fail("scenario", format("time-out in step '%s' after %.1f frames", step.name.c_str(),
                                           step.timeout_frames));
            abort();
            return;
        }
        for (int c = 0; c < 2; c++) {
            if (sources[c].beyond >= 0 && !aborted) {
                checks.fail("scenario", format("source %d reached frame %ld, beyond the expected frames", c,
                                               (long)sources[c].beyond));
                abort();
                return;
            }
        }
    }

    // After a failed step the status is still read, to show what the core thinks.
    void abort() {
        if (aborted) {
            stop = true;
            return;
        }
        aborted = true;
        steps.erase(steps.begin() + step_index, steps.end());
        step_started = false;
        read_status("final");
    }

    void add(const std::string& name, std::function<bool()> poll, double timeout_frames = 1e9) {
        steps.push_back({name, poll, timeout_frames});
    }
    void action(const std::string& name, std::function<void()> fn) {
        add(name, [fn]() {
            fn();
            return true;
        });
    }

    void queue_write(uint16_t address, std::vector<uint32_t> data, std::function<void()> done = nullptr) {
        SpiTransfer transfer;
        transfer.address = address;
        transfer.data = data;
        if (done) transfer.done = [done](const std::vector<uint32_t>&) { done(); };
        spi.push(transfer, now);
    }
    void queue_read(uint16_t address, int words, std::function<void(const std::vector<uint32_t>&)> done) {
        SpiTransfer transfer;
        transfer.read = true;
        transfer.address = address;
        transfer.words = words;
        transfer.done = done;
        spi.push(transfer, now);
    }

    void wait_spi(const std::string& name) {
        add(name, [this]() { return spi.idle(); }, 200);
    }

    // Replay one register file. The COMMIT write marks the set pending.
    void program(int c, int k) {
        action(format("replay %s", channels[c].sets[k].path.c_str()), [this, c, k]() {
            for (SpiTransfer transfer : bursts(channels[c].sets[k].writes)) {
                if (transfer.address == COMMIT) {
                    transfer.done = [this, k, value = transfer.data[0]](const std::vector<uint32_t>&) {
                        for (int ch = 0; ch < 2; ch++)
                            if ((value >> ch) & 1 && k < (int)channels[ch].sets.size() &&
                                channels[ch].pending < k) {
                                channels[ch].pending = k;
                                channels[ch].commit_time[k] = now;
                            }
                    };
                }
                spi.push(transfer, now);
            }
        });
    }

    bool all_on_set(int c, int k, int count, ps_t since) {
        for (int p = 4 * c; p < 4 * c + 4; p++) {
            int matched = 0;
            for (const PortFrame& frame : monitors[p].frames)
                if (frame.matched && (frame.set == k || frame.alias == k) && frame.start_time >= since) matched++;
            if (matched < count) return false;
        }
        return true;
    }

    void wait_locked(int c, int k, int count, double timeout_frames, const std::string& what) {
        auto since = std::make_shared<ps_t>(0);
        add(format("%s: channel %d shows %d frames of set %d on every port", what.c_str(), c, count, k),
            [this, c, k, count, since]() {
                if (*since == 0) *since = now;
                return all_on_set(c, k, count, *since);
            },
            timeout_frames);
    }

    void wait_frames(double frames) {
        auto until = std::make_shared<ps_t>(-1);
        add(format("wait %.1f frames", frames), [this, frames, until]() {
            if (*until < 0) *until = now + (ps_t)(frames * frame_ps());
            return now >= *until;
        });
    }

    // mid-traffic: source c between lines 50 and 55 of a frame
    void wait_mid_frame(int c) {
        int64_t from = 50LL * timing.frame_lines / 128 * timing.line_total;
        add(format("source %d mid-frame", c), [this, c, from]() {
            int64_t offset = sources[c].position % timing.frame_words();
            return offset >= from && offset < from + 5LL * timing.line_total;
        }, 3);
    }

    // ports 0 and 1 of channel c both inside a line
    void wait_in_line(int c) {
        add(format("ports %d and %d inside a line", 4 * c, 4 * c + 1),
            [this, c]() { return ((top->port_lv >> (4 * c)) & 3) == 3; }, 1);
    }

    // just after a kept start of channel c (port 1 frame sync)
    void wait_kept_start(int c) {
        add(format("kept start on channel %d", c), [this, c]() { return (top->port_fs >> (4 * c + 1)) & 1; }, 4);
    }

    // A soft reset of one domain of channel c, held for hold_us. Every soft
    // reset drops the channel's lock, so no reset may cut a port line or frame,
    // the ports send only black once the line in progress has ended, and they
    // run black frames from the flywheel.
    void soft_reset(int c, uint32_t bits, const std::string& name, double hold_us, bool commit) {
        std::string label = format("the %s reset", name.c_str());
        auto window_index = std::make_shared<size_t>(0);
        action(format("CONTROL 0x%x (%s)", bits, name.c_str()), [this, c, bits, label, commit, window_index]() {
            Channel& ch = channels[c];

            // the reset can bite before chip select rises, so the window opens now
            Window window;
            window.from = now;
            window.group = format("ch%d lines across %s", c, label.c_str());
            *window_index = ch.windows.size();
            ch.windows.push_back(window);

            if (commit) queue_write(IRQ_STATUS, {0xFFu << (8 * c)});
            queue_write(CONTROL, {bits}, [this, c, label]() {
                Channel& ch = channels[c];
                ch.disturb.push_back(now);
                late_except_cut(c);
                ch.status_exempt = true;
                ch.errors_exact = false;
                ch.losses.push_back({now, format("ch%d black frames after %s", c, label.c_str())});

                // The ports take only their own hard reset, so line valid and
                // frame sync go on with black lines and only the data is checked.
                int longest = 0;
                for (const Geometry& g : ch.sets[std::max(ch.port_set[0], 0)].geometry)
                    longest = std::max(longest, g.line_len);
                Window quiet;
                quiet.from = now + (ps_t)((longest + 100) * pix().period_ps());
                quiet.group = format("ch%d outputs black in %s", c, label.c_str());
                ch.quiet.push_back(quiet);
                ch.recoveries.push_back({label, now, 2});
            });
        });
        wait_spi("CONTROL written");
        wait_frames(hold_us * 1e6 / frame_ps());

        // The first access starts after the shortest chip-select gap that the
        // interface allows, because the releasing write holds the bus until then.
        action("CONTROL released, first access", [this, c, name, commit, window_index]() {
            SpiTransfer release;
            release.address = CONTROL;
            release.data = {0};
            release.gap_after = MIN_CS_HIGH;
            release.done = [this, c, window_index](const std::vector<uint32_t>&) {
                Channel& ch = channels[c];
                ch.windows[*window_index].to = now + 2000000;
                ch.quiet.back().to = now;
            };
            spi.push(release, now);
            if (commit) queue_write(COMMIT, {1u << c});
            queue_read(0x0000, 1, [this, name](const std::vector<uint32_t>& words) {
                checks.check("reset access", words[0] == ID_VALUE,
                             format("ID read right after the %s reset gave 0x%08x", name.c_str(), words[0]));
            });
            queue_read(channel_base(0) + 0x01, 1, [this, name](const std::vector<uint32_t>& words) {
                checks.check("reset access", words[0] == (uint32_t)channels[0].sets[0].delay,
                             format("START_DELAY read right after the %s reset gave 0x%08x", name.c_str(),
                                    words[0]));
            });
        });
        wait_spi("first access done");
    }

    // A commit written as the first access after a reset must be taken and acknowledged
    void commit_done(int c, const std::string& name) {
        action(format("commit after the %s reset", name.c_str()), [this, c, name]() {
            queue_read(STATUS, 2, [this, c, name](const std::vector<uint32_t>& words) {
                std::string group = format("ch%d commit right after the %s reset", c, name.c_str());
                uint32_t status = words[0] >> (8 * c);
                uint32_t flags = words[1] >> (8 * c);
                checks.check(group, !((status >> 4) & 1),
                             format("STATUS 0x%04x, the commit written after the release is still pending", words[0]));
                checks.check(group, (flags >> 7) & 1,
                             format("IRQ_STATUS 0x%04x, no commit done after the release", words[1]));
            });
        });
        wait_spi("commit flags read");
    }

    // The register soft reset with OVERRUNS or TIMING_ERRORS of channel c not
    // zero and their interrupts enabled must leave IRQ_STATUS at zero and
    // irq_n high. A timing error after it must still set its bit.
    void register_reset_interrupts(int c) {
        std::string group = format("ch%d no interrupt from the register soft reset", c);
        uint32_t enabled = 0x18u << (8 * c);
        uint32_t error_bit = 0x10u << (8 * c);

        action("counters and interrupts before the register soft reset", [this, c, group, enabled]() {
            queue_read(channel_base(c) + 0x84, 4, [this, c, group](const std::vector<uint32_t>& words) {
                checks.info(group, format("OVERRUNS %u TIMING_ERRORS %u before the register soft reset", words[0],
                                          words[3]));
                checks.check(group, words[0] || words[3],
                             format("ch%d OVERRUNS and TIMING_ERRORS both read zero before the reset", c));
            });
            queue_write(IRQ_ENABLE, {enabled});
            queue_write(IRQ_STATUS, {0xFFFF});
            queue_read(IRQ_STATUS, 1, [this, group](const std::vector<uint32_t>& words) {
                checks.check(group, words[0] == 0,
                             format("IRQ_STATUS 0x%04x after it was cleared, before the reset", words[0]));
            });
        });
        wait_spi("interrupts cleared");

        action("register soft reset", [this, group]() {
            IrqWatch watch;
            watch.from = now;
            watch.group = group;
            irq_high.push_back(watch);
            queue_write(CONTROL, {0x100});
        });
        wait_spi("register soft reset written");
        wait_frames(0.1);
        action("IRQ_STATUS after the register soft reset", [this, group]() {
            size_t watch = irq_high.size() - 1;
            queue_read(IRQ_STATUS, 1, [this, group, watch](const std::vector<uint32_t>& words) {
                irq_high[watch].to = now;
                checks.check(group, words[0] == 0,
                             format("IRQ_STATUS 0x%04x after the register soft reset, want 0", words[0]));
            });
            queue_write(IRQ_STATUS, {0xFFFF});
            queue_read(IRQ_STATUS, 1, [this, group](const std::vector<uint32_t>& words) {
                checks.check(group, words[0] == 0,
                             format("IRQ_STATUS 0x%04x after it was cleared, before the timing error", words[0]));
            });
        });
        wait_spi("IRQ_STATUS read");

        // a bad protection bit in the SAV of a blanking line of the next frame
        auto error_at = std::make_shared<int64_t>(-1);
        action(format("corrupt a SAV of source %d", c), [this, c, error_at]() {
            Source& s = sources[c];
            int64_t n = s.frame_of(s.position) + 1;
            int64_t line = timing.frame_lines - 3;
            *error_at = n * timing.frame_words() + line * timing.line_total + timing.line_total - 4 - timing.width + 3;
            s.corrupt[*error_at] = 0x0100;
            channels[c].errors_injected++;
        });
        wait_source(c, error_at, format("source %d reaches the corrupt SAV", c));
        wait_frames(0.05);
        action("IRQ_STATUS after a timing error", [this, c, group, error_bit]() {
            queue_read(IRQ_STATUS, 1, [this, c, group, error_bit](const std::vector<uint32_t>& words) {
                checks.check(group, words[0] & error_bit,
                             format("IRQ_STATUS 0x%04x after a timing error on source %d, timing error not set",
                                    words[0], c));
                checks.check(group, !top->irq_n, "irq_n high with an enabled timing error set");
            });
            queue_write(IRQ_STATUS, {0xFFFF});
            queue_write(IRQ_ENABLE, {0});
        });
        wait_spi("interrupts cleared again");
    }

    // A set of channel c with the first set's samples and other line lengths.
    // When late is true, its black lines are planned late lines, not failures.
    int line_length_set(int c, const std::vector<int>& line_len, bool late) {
        Channel& ch = channels[c];
        RegisterSet set = ch.sets[0];
        set.path = format("channel %d line lengths %d %d %d %d", c, line_len[0], line_len[1], line_len[2],
                          line_len[3]);
        set.writes.clear();
        for (int r = 0; r < 4; r++) {
            set.geometry[r].line_len = line_len[r];
            set.writes.push_back({(uint16_t)(channel_base(c) + 0x15 + 0x10 * r), (uint32_t)line_len[r]});
        }
        set.writes.push_back({COMMIT, 1u << c});
        set.samples_of = 0;
        set.late_planned = late;
        ch.sets.push_back(set);
        for (int r = 0; r < 4; r++) {
            std::vector<Geometry>& allowed = monitors[4 * c + r].allowed;
            if (std::find(allowed.begin(), allowed.end(), set.geometry[r]) == allowed.end())
                allowed.push_back(set.geometry[r]);
        }
        return (int)ch.sets.size() - 1;
    }

    // Late lines of two ports of channel c in the frames of set k that start
    // one or two pixel clocks apart (13.5 or 26.9 ns, under one register clock)
    void check_close_late_lines(int c, int k) {
        std::string group = format("ch%d late lines less than one register clock apart", c);
        std::vector<std::pair<int64_t, int>> starts;
        std::string per_port;
        for (int r = 0; r < 4; r++) {
            const Geometry& g = channels[c].sets[k].geometry[r];
            int frames = 0, lines = 0;
            for (const PortFrame& frame : monitors[4 * c + r].frames) {
                if (!frame.complete || !frame.real || !(frame.geometry == g)) continue;
                frames++;
                lines += frame.late_lines;
                if (!frame.late_lines) continue;
                for (int line = 0; line < frame.lines; line++)
                    if (frame.black[line]) starts.push_back({frame.start_cycle + (int64_t)line * g.line_len, r});
            }
            per_port += format("%sport %d %d in %d frames", r ? ", " : "", 4 * c + r, lines, frames);
        }
        checks.info(group, "late lines: " + per_port);
        std::sort(starts.begin(), starts.end());
        long close = 0;
        std::string first;
        for (size_t i = 0; i < starts.size(); i++) {
            for (size_t j = i + 1; j < starts.size() && starts[j].first - starts[i].first <= 2; j++) {
                if (starts[j].first == starts[i].first || starts[j].second == starts[i].second) continue;
                if (!close)
                    first = format("port %d at pixel clock %ld and port %d at %ld", 4 * c + starts[i].second,
                                   (long)starts[i].first, 4 * c + starts[j].second, (long)starts[j].first);
                close++;
            }
        }
        if (close)
            checks.info(group, format("%ld pairs of two ports one or two pixel clocks apart, first %s", close,
                                      first.c_str()));
        checks.check(group, close > 0,
                     format("no late lines of two ports one or two pixel clocks apart among %zu late lines",
                            starts.size()));
    }

    // Source c reaches a word of its stream
    void wait_source(int c, std::shared_ptr<int64_t> position, const std::string& name) {
        add(name, [this, c, position]() { return *position >= 0 && sources[c].position >= *position; }, 3);
    }

    // The status counters of channel c, LATE0 to LATE3 alone when words is 4.
    // The read's chip select low time is kept, because LATE can move within it.
    struct CounterRead {
        ps_t begin, end;
    };
    std::map<std::string, CounterRead> counter_reads;

    void read_counters(int c, const std::string& tag, int words = 9) {
        queue_read(channel_base(c) + 0x80, words, [this, c, tag](const std::vector<uint32_t>& values) {
            static const char* names[9] = {"LATE0", "LATE1", "LATE2", "LATE3", "OVERRUNS",
                                           "BUSY", "FRAME_CYCLES", "TIMING_ERRORS", "FRAMES"};
            for (size_t i = 0; i < values.size(); i++)
                readings[format("%s ch%d %s", tag.c_str(), c, names[i])] = values[i];
            counter_reads[format("%s ch%d", tag.c_str(), c)] = {spi.began, now};
        });
    }

    // When after_starts is set, the counters of each channel are read a few
    // microseconds after a frame start of its port 0, so that no LATE count
    // can move while they are read.
    void read_status(const std::string& tag, bool after_starts = false) {
        action("read status " + tag, [this, tag, after_starts]() {
            read_times[tag] = now;
            queue_read(STATUS, 3, [this, tag](const std::vector<uint32_t>& words) {
                readings[tag + " STATUS"] = words[0];
                readings[tag + " IRQ_STATUS"] = words[1];
            });
            if (!after_starts)
                for (int c = 0; c < 2; c++) read_counters(c, tag);
        });
        wait_spi("status read");
        if (!after_starts) return;
        for (int c = 0; c < 2; c++) {
            wait_port0_start(c, -1);
            action(format("read the ch%d counters %s", c, tag.c_str()), [this, c, tag]() { read_counters(c, tag); });
            wait_spi("counters read");
        }
    }

    // The next frame start of port 0 of channel c, kept or not when kept is 1
    // or 0, and then 5 us
    void wait_port0_start(int c, int kept) {
        add(format("frame start of port %d", 4 * c), [this, c, kept]() {
            if (!((top->port_fs >> (4 * c)) & 1)) return false;
            return kept < 0 || (int)((top->port_fs >> (4 * c + 1)) & 1) == kept;
        }, 4);
        wait_frames(5e6 / frame_ps());
    }

    void check_busy() {
        if (!options.frame_reads) return;
        for (int c = 0; c < 2; c++) {
            std::string group = format("ch%d engine busy", c);
            uint32_t last_cycles = 0, last_busy = 0;
            for (const BusyReading& r : busy_log[c]) {
                if (r.cycles == last_cycles && r.busy == last_busy) continue;
                last_cycles = r.cycles;
                last_busy = r.busy;
                if (!r.cycles) continue;
                double fraction = (double)r.busy / r.cycles;
                checks.info(group, format("%.3f ms: BUSY %u FRAME_CYCLES %u, %.1f%%", r.at * 1e-9, r.busy, r.cycles,
                                          100 * fraction));
                checks.check(group, fraction <= 0.85, format("busy %.1f%% at %.3f ms", 100 * fraction, r.at * 1e-9));
            }
        }
    }

    // Port 0's next frame of channel c after a frame that started on cycle
    // from, started by a locked event. Such a frame shows a real line or is
    // the frame that a loss cut.
    const PortFrame* next_locked_start(int c, int64_t from) {
        for (const PortFrame& frame : monitors[4 * c].frames)
            if (frame.start_cycle > from && (frame.real || fault_cut(c, frame))) return &frame;
        return nullptr;
    }

    // A port holds the late lines of its frame until port 0's next locked
    // start, and LATE takes them there, a few pixel clocks before that frame
    // sync leaves scl_core, and the snapshot passes them to the register side
    // within 0.2 us. A frame's lines are therefore in a read whose chip
    // select fell at least a microsecond after that start, and not in one
    // that ended a microsecond before it.
    static constexpr ps_t LATE_MOVES = 1000000;

    struct LateExpect {
        long counted = 0;
        long undecided = 0;
        long pending = 0;
        long cut = 0;
        std::vector<std::string> frames;
    };

    LateExpect late_expected(int c, int r, const CounterRead& read) {
        LateExpect expect;
        for (const PortFrame& frame : monitors[4 * c + r].frames) {
            if (!frame.late_lines && !frame.loss_lines) continue;
            const PortFrame* confirm = next_locked_start(c, frame.start_cycle);
            ps_t at = confirm ? confirm->start_time : NEVER;
            std::string state;
            if (frame.loss_lines) {
                if (frame.start_time < read.end) expect.cut += frame.loss_lines;
                state = "cut, never counted";
            } else if (at != NEVER && at + LATE_MOVES <= read.begin) {
                expect.counted += frame.late_lines;
                state = format("late, counted at %.3f us", at * 1e-6);
            } else if (at != NEVER && at - LATE_MOVES < read.end) {
                expect.undecided += frame.late_lines;
                state = format("late, counted at %.3f us while LATE was read", at * 1e-6);
            } else {
                expect.pending += frame.late_lines;
                state = at == NEVER ? "late, not yet counted at the end of the run"
                                    : format("late, counted at %.3f us after the read", at * 1e-6);
            }
            if (frame.start_time < read.end)
                expect.frames.push_back(format("port %d frame at %.3f us (source frame %ld), %s: %s", 4 * c + r,
                                               frame.start_time * 1e-6, (long)frame.source_frame, state.c_str(),
                                               black_ranges(frame).c_str()));
        }
        return expect;
    }

    // LATE0 to LATE3 of channel c at the counter read tag against the late
    // lines of the frames that port 0 confirmed before it. Lines of a cut
    // frame never count. A frame confirmed while the read was under way
    // leaves the value undecided, which fails.
    void check_late_read(int c, const std::string& tag, const std::string& group, bool list = true) {
        auto read = counter_reads.find(format("%s ch%d", tag.c_str(), c));
        if (read == counter_reads.end()) {
            checks.fail(group, format("the ch%d counters were not read %s", c, tag.c_str()));
            return;
        }
        checks.info(group, format("LATE read %s from %.3f to %.3f us", tag.c_str(), read->second.begin * 1e-6,
                                  read->second.end * 1e-6));
        for (int r = 0; r < 4; r++) {
            std::string name = format("%s ch%d LATE%d", tag.c_str(), c, r);
            if (!readings.count(name)) {
                checks.fail(group, format("LATE%d was not read %s", r, tag.c_str()));
                continue;
            }
            uint32_t late = readings[name];
            LateExpect expect = late_expected(c, r, read->second);
            if (list)
                for (const std::string& text : expect.frames) checks.info(group, text);
            checks.info(group, format("LATE%d %u %s, port %d: %ld late lines counted before the read, %ld later, "
                                      "%ld black lines in cut frames",
                                      r, late, tag.c_str(), 4 * c + r, expect.counted, expect.pending, expect.cut));
            if (expect.undecided) {
                checks.fail(group, format("LATE%d %u %s: port 0 started while it was read, which leaves %ld late "
                                          "lines of port %d undecided",
                                          r, late, tag.c_str(), expect.undecided, 4 * c + r));
                continue;
            }
            checks.check(group, late == (uint32_t)expect.counted,
                         format("LATE%d %u %s, but port %d showed %ld late lines counted before the read (and %ld "
                                "black lines in cut frames, which are not late)",
                                r, late, tag.c_str(), 4 * c + r, expect.counted, expect.cut));
        }
    }

    void check_late_count(int c) {
        check_late_read(c, "final", format("ch%d LATE against the lines seen late", c));
    }

    void check_final_status() {
        std::string group = "status registers";
        if (!readings.count("final STATUS")) {
            checks.fail(group, "status was never read");
            return;
        }
        uint32_t status = readings["final STATUS"];
        checks.info(group, format("STATUS 0x%04x IRQ_STATUS 0x%04x", status, readings["final IRQ_STATUS"]));
        for (int c = 0; c < 2; c++) {
            Channel& ch = channels[c];
            auto value = [&](const char* name) { return readings[format("final ch%d %s", c, name)]; };
            checks.info(group, format("ch%d LATE %u %u %u %u OVERRUNS %u BUSY %u FRAME_CYCLES %u TIMING_ERRORS %u "
                                      "FRAMES %u",
                                      c, value("LATE0"), value("LATE1"), value("LATE2"), value("LATE3"),
                                      value("OVERRUNS"), value("BUSY"), value("FRAME_CYCLES"),
                                      value("TIMING_ERRORS"), value("FRAMES")));
            checks.check(group, (status >> (8 * c)) & 1, format("channel %d not locked at the end", c));
            if (!ch.overruns_bounded)
                checks.check(group, value("OVERRUNS") == 0, format("ch%d OVERRUNS %u", c, value("OVERRUNS")));
            if (ch.late_counted)
                check_late_count(c);
            else if (!ch.status_exempt)
                for (int r = 0; r < 4; r++) {
                    uint32_t late = value(format("LATE%d", r).c_str());
                    checks.check(group, late == 0, format("ch%d LATE%d %u", c, r, late));
                }
            std::string locked_errors = format("locked ch%d TIMING_ERRORS", c);
            if (ch.errors_exact && !readings.count(locked_errors)) {
                checks.fail(group, format("ch%d TIMING_ERRORS was not read after lock", c));
            } else if (ch.errors_exact) {
                uint32_t errors = value("TIMING_ERRORS") - readings[locked_errors];
                checks.check(group, errors == (uint32_t)ch.errors_injected,
                             format("ch%d TIMING_ERRORS rose by %u after lock, %d injected", c, errors,
                                    ch.errors_injected));
            }
            uint32_t cycles = value("FRAME_CYCLES");
            if (cycles)
                checks.info(group, format("ch%d engine busy %.1f%% of the last frame", c,
                                          100.0 * value("BUSY") / cycles));
        }
    }

    // ------------------------------------------------------------------
    // checks over the whole run

    // frames of a port within one undisturbed stretch of its channel
    int epoch(int c, ps_t t) const {
        int count = 0;
        for (ps_t d : channels[c].disturb) count += d <= t;
        return count;
    }

    void check_run() {
        double pix_ps = pix().period_ps();
        for (int c = 0; c < 2; c++) {
            Channel& ch = channels[c];
            std::string lat_group = format("ch%d latency", c);
            std::string align_group = format("ch%d alignment", c);
            std::string black_group = format("ch%d black frames", c);
            std::string cadence_group = format("ch%d frame cadence", c);

            // latency from the first active line to the port frame start, at the pins
            double low = 1e30, high = -1e30;
            for (int p = 4 * c; p < 4 * c + 4; p++) {
                for (const PortFrame& frame : monitors[p].frames) {
                    if (!frame.matched) continue;
                    ps_t fa = sources[c].first_active[frame.source_frame];
                    bool stalled = false;
                    for (const auto& s : stalls[c]) stalled |= s.second >= fa && s.first <= frame.start_time;
                    if (stalled) continue;
                    int delay = ch.sets[frame.set].delay;
                    double extra = pins_after_line_d(c, frame.start_time, frame.source_frame, delay);
                    low = std::min(low, extra);
                    high = std::max(high, extra);
                    double lines = delay + extra * pix_ps / source_line_ps(c);
                    checks.check(lat_group, extra >= 0 && extra <= SYNC_CLOCKS_AT_PINS && lines <= 48,
                                 format("port %d frame %ld starts D + %.2f pixel clocks (%.2f source lines) "
                                        "after its first active line at the pins",
                                        p, (long)frame.source_frame, extra, lines));
                }
            }
            if (high >= low) {
                checks.info(lat_group, format("start at the pins at D + %.2f to D + %.2f pixel clocks, at scl_core "
                                              "D + %.2f to D + %.2f",
                                              low, high, low - pin_offset(c), high - pin_offset(c)));
                checks.check(lat_group, high - low <= 1.0 + 1e-6,
                             format("latency varies by %.2f pixel clocks", high - low));
            }

            // start alignment and cadence of real frames
            std::map<int64_t, int> starts;
            for (int p = 4 * c; p < 4 * c + 4; p++)
                for (const PortFrame& frame : monitors[p].frames)
                    if (frame.complete && frame.real && frame.source_frame >= 0 &&
                        unchecked_group(c, frame.start_time).empty())
                        starts[frame.start_cycle] |= 1 << (p % 4);
            for (const auto& entry : starts) {
                int mask = entry.second;
                bool ok = mask == 0x1 || mask == 0xF;
                checks.check(align_group, ok, format("ports 0x%x of channel %d start alone at cycle %ld", mask, c,
                                                     (long)entry.first));
            }
            for (int p = 4 * c; p < 4 * c + 4; p++) {
                const PortFrame* last = nullptr;
                for (const PortFrame& frame : monitors[p].frames) {
                    if (!frame.complete || !frame.real || frame.source_frame < 0) continue;
                    if (!unchecked_group(c, frame.start_time).empty()) {
                        last = nullptr;
                        continue;
                    }
                    if (last && epoch(c, last->start_time) == epoch(c, frame.start_time)) {
                        int64_t step = frame.source_frame - last->source_frame;
                        int64_t want = p % 4 == 0 ? 1 : 2;
                        checks.check(cadence_group, step == want,
                                     format("port %d: source frame %ld follows %ld", p, (long)frame.source_frame,
                                            (long)last->source_frame));
                    }
                    last = &frame;
                }
            }

            // black frames only before the first lock and from a disturbance to the re-lock
            std::vector<ps_t> real_starts;
            for (const auto& entry : starts) {
                for (const PortFrame& frame : monitors[4 * c].frames)
                    if (frame.start_cycle == entry.first) real_starts.push_back(frame.start_time);
            }
            std::sort(real_starts.begin(), real_starts.end());
            for (int p = 4 * c; p < 4 * c + 4; p++) {
                for (const PortFrame& frame : monitors[p].frames) {
                    if (!frame.complete || frame.real || !unchecked_group(c, frame.start_time).empty()) continue;
                    bool legal = real_starts.empty() || frame.start_time < real_starts.front();
                    for (ps_t d : ch.disturb) {
                        ps_t relock = NEVER;
                        for (ps_t s : real_starts)
                            if (s > d) { relock = s; break; }
                        legal |= frame.start_time >= d && frame.start_time < relock;
                    }
                    checks.check(black_group, legal,
                                 format("port %d black frame at %.3f us while locked", p, frame.start_time * 1e-6));
                }
            }
            checks.pass(black_group);

            // black frames after a loss
            for (const Loss& loss : ch.losses) {
                const std::string& group = loss.group;
                for (int p = 4 * c; p < 4 * c + 4; p++) {
                    ps_t last_real = -1, first_black = -1;
                    for (const PortFrame& frame : monitors[p].frames) {
                        if (frame.real && frame.start_time <= loss.at) last_real = frame.start_time;
                        if (!frame.real && frame.complete && last_real >= 0 && frame.start_time > loss.at &&
                            first_black < 0)
                            first_black = frame.start_time;
                    }
                    if (last_real < 0 || first_black < 0) {
                        checks.fail(group, format("port %d: no real frame before or no black frame after the loss", p));
                        continue;
                    }
                    // The flywheel expires one period and one 720p line after the last
                    // start event. A 30-frame port waits a source frame more if that
                    // event was not kept, or a period more for the next kept black
                    // start if it was, the longer wait with a source faster than the
                    // oscillator.
                    double clocks = (first_black - last_real) / pix_ps;
                    double period = ch.sets[0].period;
                    double source_frame = src_clock(c).period_ps() * timing.frame_words() / pix_ps;
                    double limit = (p % 4 == 0 ? 0 : std::max(source_frame, period)) + period +
                                   ch.sets[0].geometry[0].line_len + 4;
                    checks.info(group, format("port %d first black frame %.1f pixel clocks after the last real one",
                                              p, clocks));
                    checks.check(group, clocks <= limit,
                                 format("port %d first black frame %.1f clocks after the last real start, limit %.0f",
                                        p, clocks, limit));
                }
            }

            // every commit switches the four ports on one frame
            for (const auto& entry : ch.switch_frame) {
                std::string group = format("ch%d commit", c);
                int k = entry.first;
                if (k == 0 || ch.sets[k].flagged) continue;
                const auto& ports = entry.second;
                std::set<int64_t> frames;
                std::string taken;
                for (int r = 0; r < 4; r++) {
                    auto hit = ports.find(r);
                    if (hit != ports.end()) {
                        frames.insert(hit->second);
                        taken += format(" port %d from %ld", 4 * c + r, (long)hit->second);
                        checks.pass(group);
                        continue;
                    }
                    bool unchanged = false;
                    for (const PortFrame& frame : monitors[4 * c + r].frames) unchanged |= frame.alias == k;
                    if (unchanged)
                        checks.info(group, format("set %d leaves rendition %d unchanged", k, r));
                    else
                        checks.fail(group, format("port %d never switched to set %d", 4 * c + r, k));
                }
                checks.check(group, frames.size() == 1,
                             format("set %d taken on different source frames:%s", k, taken.c_str()));
                if (!frames.empty())
                    checks.info(group, format("set %d taken from source frame %ld", k, (long)*frames.begin()));
            }
            for (int k = 1; k < (int)ch.sets.size(); k++)
                if (ch.commit_time.count(k) && !ch.switch_frame.count(k) && !ch.sets[k].flagged)
                    checks.fail(format("ch%d commit", c), format("set %d was committed but never seen", k));
        }
    }

    // Channel c with its source clock stopped through the board reset: its
    // ports must start black frames from the flywheel within one frame period
    // of the end of the pixel reset, with the flywheel's period between them,
    // while the other channel runs bit-exact.
    int stopped_at_reset = -1;
    ps_t source_started = NEVER;

    void check_reset_black() {
        int c = stopped_at_reset;
        if (c < 0) return;
        std::string group = format("ch%d black frames from reset with source %d stopped", c, c);
        ps_t end = released[3];
        double pix_ps = pix().period_ps();
        double period = channels[c].reset.period;
        if (end < 0) {
            checks.fail(group, "the pixel reset was never released");
            return;
        }
        for (int p = 4 * c; p < 4 * c + 4; p++) {
            std::vector<const PortFrame*> black;
            for (const PortFrame& frame : monitors[p].frames) {
                if (frame.start_time < end || frame.start_time >= source_started) continue;
                checks.check(group, frame.complete && !frame.real,
                             format("port %d frame from %.3f us, before the source clock started, is %s", p,
                                    frame.start_time * 1e-6, frame.real ? "real" : "cut"));
                black.push_back(&frame);
            }
            for (ps_t fault : monitors[p].faults)
                checks.check(group, fault < end || fault >= source_started,
                             format("port %d line fault at %.3f us", p, fault * 1e-6));
            if (black.empty()) {
                checks.fail(group, format("port %d sent no frame in the %.0f pixel clocks from the end of reset to "
                                          "the source clock start",
                                          p, (source_started - end) / pix_ps));
                continue;
            }
            double first = (black[0]->start_time - end) / pix_ps;
            checks.info(group, format("port %d first black frame %.1f pixel clocks after the end of reset", p, first));
            checks.check(group, first <= period,
                         format("port %d first black frame %.1f pixel clocks after the end of reset, limit %.0f", p,
                                first, period));
            if (p % 4 == 0 && black.size() >= 2) {
                double step = (black[1]->start_time - black[0]->start_time) / pix_ps;
                checks.info(group, format("port %d black frames %.1f pixel clocks apart", p, step));
                checks.check(group, std::abs(step - period) <= 2,
                             format("port %d black frames %.1f pixel clocks apart, flywheel period %.0f", p, step,
                                    period));
            } else if (p % 4 == 0) {
                checks.fail(group, format("port %d sent one black frame before the source clock started", p));
            }
        }

        check_undisturbed(1 - c, 0, NEVER, format("source %d stopped at reset", c));
    }

    // LATE counters that must not move between two status reads
    struct LateCheck {
        int c;
        std::string before, after, group;
    };
    std::vector<LateCheck> late_checks;

    void check_late_readings() {
        for (const LateCheck& late : late_checks) {
            for (int r = 0; r < 4; r++) {
                std::string before = format("%s ch%d LATE%d", late.before.c_str(), late.c, r);
                std::string after = format("%s ch%d LATE%d", late.after.c_str(), late.c, r);
                if (!readings.count(before) || !readings.count(after)) {
                    checks.fail(late.group, format("LATE%d was not read %s and %s", r, late.before.c_str(),
                                                   late.after.c_str()));
                    continue;
                }
                checks.check(late.group, readings[before] == readings[after],
                             format("LATE%d went from %u %s to %u %s", r, readings[before], late.before.c_str(),
                                    readings[after], late.after.c_str()));
            }
        }
    }

    // end of the stretch that a disturbance of channel c at time t starts
    ps_t next_disturbance(int c, ps_t t) const {
        ps_t end = NEVER;
        for (ps_t d : channels[c].disturb)
            if (d > t) end = std::min(end, d);
        return end;
    }

    // Every real frame that starts after a fault or reset, up to the next
    // one, is bit-exact without a late line, and every port shows enough of them.
    void check_recoveries() {
        for (int c = 0; c < 2; c++) {
            for (const Recovery& recovery : channels[c].recoveries) {
                std::string group = format("ch%d bit-exact after %s", c, recovery.name.c_str());
                ps_t end = next_disturbance(c, recovery.at);
                ps_t first_good = NEVER;
                for (int p = 4 * c; p < 4 * c + 4; p++) {
                    int good = 0;
                    for (const PortFrame& frame : monitors[p].frames) {
                        if (!frame.complete || !frame.real || frame.excused) continue;
                        if (frame.start_time <= recovery.at || frame.start_time >= end) continue;
                        // a set planned to outrun its source has late lines in every frame
                        bool planned = frame.matched && channels[c].sets[frame.set].late_planned;
                        if (frame.matched && (frame.late_lines == 0 || planned)) {
                            good++;
                            first_good = std::min(first_good, frame.start_time);
                            continue;
                        }
                        checks.fail(group, format("port %d frame at %.3f us (source frame %ld): %s", p,
                                                  frame.start_time * 1e-6, (long)frame.source_frame,
                                                  frame.matched ? format("%d late lines", frame.late_lines).c_str()
                                                                : "does not match the model"));
                    }
                    checks.check(group, good >= recovery.frames,
                                 format("port %d shows %d bit-exact frames after it, want %d", p, good,
                                        recovery.frames));
                }
                if (first_good != NEVER)
                    checks.info(group, format("first bit-exact frame %.2f source frames after it",
                                              (first_good - recovery.at) / frame_ps()));
                check_undisturbed(1 - c, recovery.at, end, format("%s on ch%d", recovery.name.c_str(), c));
            }
        }
    }

    // The ports of channel c run real, bit-exact frames without a break or a
    // line fault from one frame before t0 to t1.
    void check_undisturbed(int c, ps_t t0, ps_t t1, const std::string& what) {
        std::string group = format("ch%d undisturbed by %s", c, what.c_str());
        ps_t first_real = NEVER;
        for (const PortFrame& frame : monitors[4 * c].frames)
            if (frame.real && frame.complete) first_real = std::min(first_real, frame.start_time);
        if (first_real == NEVER) {
            checks.fail(group, format("channel %d never sent a real frame", c));
            return;
        }
        ps_t from = std::max(t0 - (ps_t)frame_ps(), first_real);
        ps_t to = std::min(t1, now);
        for (int p = 4 * c; p < 4 * c + 4; p++) {
            int frames = 0;
            for (const PortFrame& frame : monitors[p].frames) {
                if (frame.start_time < from || frame.start_time > to) continue;
                if (!frame.complete && !frame.cut) continue;
                frames++;
                bool good = frame.complete && frame.real && frame.matched && frame.late_lines == 0;
                checks.check(group, good,
                             format("port %d frame at %.3f us is %s", p, frame.start_time * 1e-6,
                                    !frame.complete ? "cut"
                                    : !frame.real   ? "black"
                                    : !frame.matched ? "not bit-exact"
                                                     : "late"));
            }
            for (ps_t fault : monitors[p].faults)
                checks.check(group, fault < from || fault > to,
                             format("port %d line fault at %.3f us", p, fault * 1e-6));
            double period = frame_ps() * (p % 4 == 0 ? 1 : 2);
            int want = (int)((to - from) / period) - 1;
            checks.check(group, frames >= want,
                         format("port %d sent %d frames from %.3f to %.3f ms, want %d", p, frames, from * 1e-9,
                                to * 1e-9, want));
        }
    }

    // A reset window passes when nothing was reported in it
    void check_windows() {
        for (const IrqWatch& watch : irq_high) {
            if (watch.to == NEVER)
                checks.fail(watch.group, "IRQ_STATUS was never read after the reset");
            else
                checks.check(watch.group, watch.low_clocks == 0,
                             format("irq_n low for %ld pixel clocks from %.3f us, %.3f us after the reset",
                                    watch.low_clocks, watch.first_low * 1e-6, (watch.first_low - watch.from) * 1e-6));
        }
        for (int c = 0; c < 2; c++) {
            for (const Window& window : channels[c].windows) checks.pass(window.group);
            for (size_t i = 0; i < channels[c].quiet.size(); i++) {
                const Window& quiet = channels[c].quiet[i];
                checks.check(quiet.group, quiet.to != NEVER, "the reset was never released");
            }
        }
    }

    // ------------------------------------------------------------------
    // faults that cut a frame, and a source that returns early

    // A loss cuts the frames that the channel's last start before it began,
    // and their lines are lines of the loss, never late.
    bool fault_cut(int c, const PortFrame& frame) {
        const std::vector<int64_t>& cuts = channels[c].cuts;
        return std::find(cuts.begin(), cuts.end(), frame.start_cycle) != cuts.end();
    }

    // A fault that will end in a loss comes now. LATE of channel c must then
    // equal the late lines seen, less those of the frames that started with
    // port 0's frame in progress.
    void late_except_cut(int c) {
        channels[c].cuts.push_back(monitors[4 * c].last_start());
        channels[c].late_counted = true;
    }

    // STATUS and IRQ_STATUS bits of channel c that must be set and clear, and
    // no interrupt at all on the other channel
    void expect_flags(int c, const std::string& when, uint32_t status_set, uint32_t status_clear, uint32_t irq_set,
                      uint32_t irq_clear) {
        queue_read(STATUS, 2, [=](const std::vector<uint32_t>& words) {
            std::string group = format("ch%d loss and lock interrupts", c);
            uint32_t status = (words[0] >> (8 * c)) & 0xFF;
            uint32_t irq = (words[1] >> (8 * c)) & 0xFF;
            uint32_t other = (words[1] >> (8 * (1 - c))) & 0xFF;
            checks.info(group, format("%s: STATUS 0x%04x IRQ_STATUS 0x%04x", when.c_str(), words[0], words[1]));
            checks.check(group, (status & status_set) == status_set && !(status & status_clear),
                         format("%s: STATUS 0x%04x, want bits 0x%02x set and 0x%02x clear for ch%d", when.c_str(),
                                words[0], status_set, status_clear, c));
            checks.check(group, (irq & irq_set) == irq_set && !(irq & irq_clear),
                         format("%s: IRQ_STATUS 0x%04x, want bits 0x%02x set and 0x%02x clear for ch%d",
                                when.c_str(), words[1], irq_set, irq_clear, c));
            checks.check(format("ch%d no interrupt", 1 - c), other == 0,
                         format("%s on ch%d: IRQ_STATUS 0x%04x", when.c_str(), c, words[1]));
        });
    }

    // Every start of a port of channel c, real, black or cut, comes either on
    // port 0 alone or on all four ports within two 720p lines.
    void check_start_groups(int c) {
        std::string group = format("ch%d ports start together", c);
        int line_len = channels[c].reset.geometry[0].line_len;
        for (const RegisterSet& set : channels[c].sets) line_len = std::min(line_len, set.geometry[0].line_len);
        int64_t span = 2LL * line_len;

        struct Start {
            int64_t cycle;
            int rendition;
            ps_t at;
            bool operator<(const Start& other) const { return cycle < other.cycle; }
        };
        std::vector<Start> starts;
        for (int r = 0; r < 4; r++)
            for (const PortFrame& frame : monitors[4 * c + r].frames)
                starts.push_back({frame.start_cycle, r, frame.start_time});
        std::sort(starts.begin(), starts.end());

        long alone = 0, together = 0;
        int64_t widest = 0;
        for (size_t i = 0; i < starts.size();) {
            int mask = 0;
            bool twice = false;
            size_t j = i;
            for (; j < starts.size() && starts[j].cycle - starts[i].cycle <= span; j++) {
                twice |= (mask >> starts[j].rendition) & 1;
                mask |= 1 << starts[j].rendition;
            }
            if (mask == 0xF && !twice) {
                together++;
                widest = std::max(widest, starts[j - 1].cycle - starts[i].cycle);
                checks.pass(group);
            } else if (mask == 0x1) {
                alone++;
                checks.pass(group);
            } else {
                std::string ports;
                for (int r = 0; r < 4; r++)
                    if ((mask >> r) & 1) ports += format(" %d", 4 * c + r);
                checks.fail(group, format("ports%s start within %ld pixel clocks from cycle %ld (%.3f us)%s",
                                          ports.c_str(), (long)span, (long)starts[i].cycle, starts[i].at * 1e-6,
                                          twice ? ", one of them twice" : ""));
            }
            i = j;
        }
        checks.info(group, format("%ld starts of all four ports, at most %ld pixel clocks apart, and %ld of port %d "
                                  "alone",
                                  together, (long)widest, alone, 4 * c));
    }

    // Every frame of channel c from one frame before t0 on has whole lines and
    // its full line count, black or real
    void check_lines_since(int c, ps_t t0, const std::string& what) {
        std::string group = format("ch%d lines across %s", c, what.c_str());
        ps_t from = t0 - (ps_t)frame_ps();
        for (int p = 4 * c; p < 4 * c + 4; p++) {
            int frames = 0, black = 0, after = 0;
            long lines = 0;
            for (const PortFrame& frame : monitors[p].frames) {
                if (frame.start_time < from) continue;
                frames++;
                after += frame.start_time > t0;
                black += !frame.real;
                lines += frame.lines;
                checks.check(group, frame.complete,
                             format("port %d frame from %.3f us ends after %d lines", p, frame.start_time * 1e-6,
                                    frame.lines));
            }
            for (ps_t fault : monitors[p].faults)
                checks.check(group, fault < from, format("port %d line fault at %.3f us", p, fault * 1e-6));
            checks.info(group, format("port %d: %d frames, %d of them black, %ld lines", p, frames, black, lines));
            checks.check(group, after > 0, format("port %d sent no whole frame after %.3f us", p, t0 * 1e-6));
        }
    }

    // The source's frame n, the first after the clock came back, must start
    // earlier than its nominal time by more than port 0's vertical blanking,
    // and its start event must reach the pixel domain while port 0 of channel
    // c is inside its frame, at least one of its lines before the end.
    void check_early_start(int c, int64_t n, ps_t stopped, ps_t back) {
        std::string group = format("ch%d start event inside port %d's frame", c, 4 * c);
        Source& s = sources[c];
        const RegisterSet& set = channels[c].sets[0];
        double pix_ps = pix().period_ps();
        double frame = src_clock(c).period_ps() * timing.frame_words();
        if (!s.first_active.count(n) || !s.first_active.count(n - 1)) {
            checks.fail(group, format("source %d never showed frames %ld and %ld", c, (long)n - 1, (long)n));
            return;
        }
        checks.check(group, back > stopped && back - stopped < frame,
                     format("clock stopped for %.3f source frames", (back - stopped) / frame));

        double early = (frame - (s.first_active[n] - s.first_active[n - 1])) / pix_ps;
        double blanking = set.period - (double)set.geometry[0].height * set.geometry[0].line_len;
        checks.info(group, format("clock stopped %.1f us, frame %ld starts %.0f pixel clocks early, port %d blanking "
                                  "%.0f",
                                  (back - stopped) * 1e-6, (long)n, early, 4 * c, blanking));
        checks.check(group, early > blanking,
                     format("frame %ld starts %.0f pixel clocks early, not more than the blanking of %.0f", (long)n,
                            early, blanking));

        ps_t event = s.first_active[n] + (ps_t)(set.delay * source_line_ps(c));
        const PortFrame* inside = nullptr;
        for (const PortFrame& f : monitors[4 * c].frames)
            if (f.start_time <= event) inside = &f;
        if (!inside) {
            checks.fail(group, format("port %d has no frame before the start event at %.3f us", 4 * c, event * 1e-6));
            return;
        }
        const Geometry& g = inside->geometry;
        double into = (event - inside->start_time) / pix_ps;
        double length = (double)g.height * g.line_len;
        checks.info(group, format("start event at %.3f us, port %d %.0f pixel clocks into its frame of source "
                                  "frame %ld (line %d of %d), %.0f before its end",
                                  event * 1e-6, 4 * c, into, (long)inside->source_frame, (int)(into / g.line_len),
                                  g.height, length - into));
        checks.check(group, inside->real && inside->source_frame == n - 1,
                     format("port %d frame at %.3f us is %s source frame %ld", 4 * c, inside->start_time * 1e-6,
                            inside->real ? "real," : "black, not", (long)n - 1));
        checks.check(group, into + SYNC_CLOCKS < length - g.line_len,
                     format("start event %.0f pixel clocks into a frame of %.0f", into, length));
    }
};

// ----------------------------------------------------------------------
// scenarios

// The first black frames run on the reset geometry, which is a full-size frame.
static void startup(Bench& b, int kept) {
    b.wait_frames(b.options.program_delay_us * 1e6 / b.frame_ps());
    b.action("ID read", [&b]() {
        b.queue_read(0x0000, 1, [&b](const std::vector<uint32_t>& words) {
            b.checks.check("spi framing", words[0] == ID_VALUE, format("ID reads 0x%08x", words[0]));
        });
    });
    b.program(0, 0);
    b.program(1, 0);
    b.wait_spi("register files written");
    double reset_frame = b.channels[0].reset.period * b.pix().period_ps() / b.frame_ps();
    b.wait_locked(0, 0, kept, 20 + 1.2 * reset_frame, "start-up");
    b.wait_locked(1, 0, kept, 20 + 1.2 * reset_frame, "start-up");

    // Lines of the wrong length count until the first commit sets the source
    // size, so injected errors are counted from here.
    b.read_status("locked");
}

static void finish(Bench& b) {
    b.wait_frames(0.5);
    b.read_status("final", true);
}

// ----------------------------------------------------------------------
// crop window scenarios

// Both channels take a crop window on every rendition. Channel 0 then takes
// other windows on every rendition, committed in mid-frame, while channel 1
// runs on.
static void scenario_crop(Bench& b) {
    startup(b, 3);
    int first[2] = {b.set_named(0, "regs_ch0_crop.txt"), b.set_named(1, "regs_ch1_crop.txt")};
    int next = b.set_named(0, "regs_ch0_crop_commit.txt");

    // groups of the closing checks, so that a run cut short shows them unchecked
    b.checks.group("ch1 undisturbed by the window commit on ch0");
    b.checks.group("ch0 bit-exact from the new windows");

    b.wait_kept_start(0);
    b.program(0, first[0]);
    b.program(1, first[1]);
    b.wait_spi("crop sets written");
    b.check_window_readback(0, first[0]);
    b.check_window_readback(1, first[1]);
    b.wait_locked(0, first[0], 3, 10, "crop windows");
    b.wait_locked(1, first[1], 3, 10, "crop windows");

    auto since = std::make_shared<ps_t>(0);
    b.wait_mid_frame(0);
    b.action("mid-frame commit", [&b, since]() { *since = b.now; });
    b.program(0, next);
    b.wait_spi("new windows written");
    b.wait_locked(0, next, 3, 10, "new windows");
    finish(b);
    b.action("channel 1 across the commit", [&b, since, next]() {
        b.check_undisturbed(1, *since, b.now, "the window commit on ch0");
        b.check_bit_exact_from(0, next, "the new windows");
    });
}

// Channel 0 takes illegal windows on two renditions in mid-frame and a legal
// set after several frames. Its ports keep their line and frame timing
// throughout, the renditions with legal windows stay bit-exact, and channel 1
// runs on undisturbed.
static void scenario_crop_illegal(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[0];
    int crop[2] = {b.set_named(0, "regs_ch0_crop.txt"), b.set_named(1, "regs_ch1_crop.txt")};
    int illegal = b.set_named(0, "regs_ch0_crop_illegal.txt");
    int legal = b.set_named(0, "regs_ch0_crop_legal.txt");
    ch.status_exempt = true;
    ch.overruns_bounded = true;
    b.checks.group("ch0 counters across the illegal windows");
    b.checks.group("ch0 bit-exact from the legal windows");
    b.checks.group("ch1 undisturbed by the illegal windows on ch0");
    b.checks.group("ch0 WINDOW read-back");
    for (int r = 0; r < 4; r++)
        if (!ch.sets[illegal].legal[r]) b.checks.group(format("port %d frames of an illegal window", r));

    b.wait_kept_start(0);
    b.program(0, crop[0]);
    b.program(1, crop[1]);
    b.wait_spi("crop sets written");
    b.wait_locked(0, crop[0], 2, 10, "crop windows");
    b.wait_locked(1, crop[1], 2, 10, "crop windows");
    b.read_status("before the illegal windows");

    auto since = std::make_shared<ps_t>(0);
    b.wait_mid_frame(0);
    b.action("illegal windows", [&b, since]() { *since = b.now; });
    b.program(0, illegal);
    b.wait_spi("illegal windows written");
    b.check_window_readback(0, illegal);
    b.wait_on_set(0, illegal, 3, 10, "illegal windows");
    b.read_status("with the illegal windows");

    b.wait_mid_frame(0);
    b.program(0, legal);
    b.wait_spi("legal windows written");
    b.wait_locked(0, legal, 3, 10, "legal windows again");
    b.read_status("after the illegal windows");
    b.wait_frames(3);
    finish(b);
    b.action("counters and recovery", [&b, since, illegal, legal]() {
        b.check_illegal_counters(0, illegal, "before the illegal windows", "with the illegal windows",
                                 "after the illegal windows", "final");
        b.check_bit_exact_from(0, legal, "the legal windows");
        b.check_undisturbed(1, *since, b.now, "the illegal windows on ch0");
    });
}

// Full size: the crop sets regs_ch0_<name>.txt and regs_ch1_<name>.txt,
// committed at D = delay. The channels start up at that D too, because a
// commit that raises D by two lines while locked brings the start event
// later than the flywheel's expiry, which drops the lock for a frame.
static void scenario_full_crop(Bench& b, int delay, const std::string& name = "crop") {
    auto first = std::make_shared<std::vector<int>>();
    auto crop = std::make_shared<std::vector<int>>();
    for (int c = 0; c < 2; c++) {
        int k = b.set_named(c, format("regs_ch%d_%s.txt", c, name.c_str()));
        first->push_back(b.channels[c].sets[0].delay == delay ? 0 : b.delay_set(c, 0, delay));

        // The testbench takes sets in the order of their index, so a crop set
        // that already has this D still gets a copy after the start-up set.
        bool in_order = b.channels[c].sets[k].delay == delay && k > first->back();
        crop->push_back(in_order ? k : b.delay_set(c, k, delay));
        b.checks.group(format("ch%d engine busy with crop windows", c));
    }

    b.wait_frames(b.options.program_delay_us * 1e6 / b.frame_ps());
    b.program(0, first->at(0));
    b.program(1, first->at(1));
    b.wait_spi("register files written");
    double reset_frame = b.channels[0].reset.period * b.pix().period_ps() / b.frame_ps();
    b.wait_locked(0, first->at(0), 2, 20 + 1.2 * reset_frame, "start-up");
    b.wait_locked(1, first->at(1), 2, 20 + 1.2 * reset_frame, "start-up");
    b.read_status("locked");

    b.wait_kept_start(0);
    b.program(0, crop->at(0));
    b.program(1, crop->at(1));
    b.wait_spi("crop sets written");
    auto since = std::make_shared<ps_t>(0);
    b.add("crop windows: both channels show 3 frames on every port", [&b, crop, since]() {
        if (*since == 0) *since = b.now;
        return b.all_on_set(0, crop->at(0), 3, *since) && b.all_on_set(1, crop->at(1), 3, *since);
    }, 10);
    b.read_status("final");
    b.action("busy figures", [&b, crop]() {
        for (int c = 0; c < 2; c++) b.report_crop_busy(c, crop->at(c));
    });
}

static bool crop_scenario(Bench& b, const std::string& name) {
    if (name == "crop") scenario_crop(b);
    else if (name == "crop-illegal") scenario_crop_illegal(b);
    else if (name == "full-crop") scenario_full_crop(b, 16);
    else if (name == "full-crop-d12") scenario_full_crop(b, 12);
    else if (name == "full-crop-d18") scenario_full_crop(b, 18);
    else if (name == "full-crop-port0") {
        // the set with the least band-buffer room in the schedule model, at its corner
        bool corner = b.options.ppm_src[0] == 100 && b.options.ppm_src[1] == 100 && b.options.ppm_osc == -50;
        b.checks.check("drift corner", corner,
                       format("sources %+g and %+g ppm, oscillator %+g ppm, want +100, +100 and -50",
                              b.options.ppm_src[0], b.options.ppm_src[1], b.options.ppm_osc));
        scenario_full_crop(b, 18, "crop_port0");
    }
    else return false;
    return true;
}

static void scenario_commit(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[0];
    for (int k = 1; k < (int)ch.sets.size() && !ch.sets[k].cropped(); k++) {
        b.wait_kept_start(0);
        b.program(0, k);
        b.action("second commit and a write while pending", [&b, k]() {
            uint32_t delay = b.channels[0].sets[k].delay;
            b.queue_write(COMMIT, {1});
            b.queue_write(channel_base(0) + 0x01, {delay + 1});
            b.queue_read(IRQ_STATUS, 1, [&b](const std::vector<uint32_t>& words) {
                b.checks.check("ch0 commit", (words[0] & 0x60) == 0x60,
                               format("IRQ_STATUS 0x%04x while pending, want commit ignored and write dropped",
                                      words[0]));
            });
            b.queue_read(STATUS, 1, [&b](const std::vector<uint32_t>& words) {
                b.checks.check("ch0 commit", (words[0] >> 4) & 1,
                               format("STATUS 0x%04x, commit not pending", words[0]));
            });
            b.queue_read(channel_base(0) + 0x01, 1, [&b, delay](const std::vector<uint32_t>& words) {
                b.checks.check("ch0 commit", words[0] == delay,
                               format("START_DELAY reads %u after a dropped write, want %u", words[0], delay));
            });
            b.queue_write(IRQ_STATUS, {0x60});
        });
        b.wait_spi("pending checks");
        b.wait_locked(0, k, 2, 6, format("commit of set %d", k));
        b.action("commit done flag", [&b]() {
            b.queue_read(IRQ_STATUS, 1, [&b](const std::vector<uint32_t>& words) {
                b.checks.check("ch0 commit", (words[0] & 0xE0) == 0x80,
                               format("IRQ_STATUS 0x%04x after the commit, want only commit done of ch0 in "
                                      "bits 7:5", words[0]));
            });
            b.queue_write(IRQ_STATUS, {0xFF});
        });
        b.wait_spi("commit done flag read");
    }

    // Channel 1 ports outrun the source for two kept frames and then go back
    // to their own line lengths, and LATE must count every late line. The
    // lengths are picked so that several late lines of two ports start one or
    // two pixel clocks apart in every kept frame.
    Channel& other = b.channels[1];
    std::vector<int> own;
    for (const Geometry& g : other.sets[0].geometry) own.push_back(g.line_len);
    int outrun = b.line_length_set(1, {188, 203, 279, 361}, true);
    int back = b.line_length_set(1, own, false);
    other.late_counted = true;
    b.wait_kept_start(1);
    b.program(1, outrun);
    b.wait_spi("outrunning line lengths written");
    b.wait_locked(1, outrun, 2, 6, "line lengths that outrun the source");
    b.action("late lines close together", [&b, outrun]() { b.check_close_late_lines(1, outrun); });
    b.program(1, back);
    b.wait_spi("line lengths written back");
    b.wait_locked(1, back, 2, 6, "line lengths back");
    finish(b);
}

// A fault on channel c from now on, after which its ports must come back bit-exact
static void disturbance(Bench& b, int c, const std::string& name) {
    Channel& ch = b.channels[c];
    ch.disturb.push_back(b.now);
    ch.recoveries.push_back({name, b.now, 2});
    ch.status_exempt = true;
    ch.errors_exact = false;
}

// The clock of source c stops mid-frame for 1.5 frames. The receiver goes on
// sending meanwhile, so the stream picks up further on.
static void lose_source(Bench& b, int c) {
    b.wait_mid_frame(c);
    b.action(format("stop source %d clock", c), [&b, c]() {
        Channel& ch = b.channels[c];
        std::string name = format("the loss of source %d", c);
        disturbance(b, c, name);
        b.late_except_cut(c);

        // Planted fault: the loss is noted one frame before it happens.
        ps_t noted = b.now - (b.options.plant == "loss-time" ? (ps_t)b.frame_ps() : 0);
        ch.losses.push_back({noted, format("ch%d black frames after %s", c, name.c_str())});

        // Planted fault: one luma bit of the other source flips in its next frame.
        if (b.options.plant == "other-source") {
            Source& other = b.sources[1 - c];
            const Timing& t = b.timing;
            int64_t n = other.frame_of(other.position) + 1;
            other.corrupt[n * t.frame_words() + (int64_t)(t.first_active + t.height / 2) * t.line_total +
                          t.line_total - t.width / 2] = 0x0400;
        }

        Clock& clock = b.src_clock(c);
        clock.stop_requested = true;
        ps_t gone = (ps_t)(1.5 * b.frame_ps());
        ps_t back = b.now + gone;
        b.stalls[c].push_back({b.now, back});
        b.timed.push_back({back, [&b, c, gone]() {
            Clock& clock = b.src_clock(c);
            b.sources[c].position += (int64_t)(gone / clock.period_ps());
            b.sources[c].word = b.sources[c].fetch(b.sources[c].position);
            clock.resume(b.now);
        }});
    });
    b.wait_frames(1.6);
}

static void scenario_loss(Bench& b, int kept) {
    startup(b, kept);
    lose_source(b, 1);
    b.wait_locked(1, 0, kept, 12, "re-lock after loss");
    b.read_status("after the re-lock");
    b.wait_frames(2);
    b.late_checks.push_back({1, "after the re-lock", "final", "ch1 LATE counters after the re-lock"});
    finish(b);
}

// The same loss, but in the middle of a kept frame. The flywheel's first black
// frame is then a non-kept one, for port 4 alone, and the clock comes back 1.5
// frames after it stopped, before the kept black frame that ports 5 to 7 wait for.
static void scenario_loss_kept(Bench& b) {
    startup(b, 3);
    b.wait_kept_start(1);
    lose_source(b, 1);
    b.wait_locked(1, 0, 3, 12, "re-lock after loss");
    finish(b);
}

// Late lines around cut i of channel c. On every port the real frame before
// the cut frame and the first real frame after it must hold late lines, and
// the cut frame black lines. The read before the cut comes after the frame
// before it was counted, and the read after it once the first frame after it
// was counted, and LATE must hold exactly the late lines counted by then.
static void check_late_beside_cut(Bench& b, int c, size_t i, const std::string& name, const std::string& before,
                                  const std::string& after) {
    std::string group = format("ch%d LATE beside the cut by %s", c, name.c_str());
    const Channel& ch = b.channels[c];
    auto read_before = b.counter_reads.find(format("%s ch%d", before.c_str(), c));
    auto read_after = b.counter_reads.find(format("%s ch%d", after.c_str(), c));
    if (i >= ch.cuts.size() || read_before == b.counter_reads.end() || read_after == b.counter_reads.end()) {
        b.checks.fail(group, format("the cut or the reads %s and %s never came", before.c_str(), after.c_str()));
        return;
    }
    int64_t cut = ch.cuts[i];
    for (int r = 0; r < 4; r++) {
        int p = 4 * c + r;
        const PortFrame* previous = nullptr;
        const PortFrame* cut_frame = nullptr;
        const PortFrame* next = nullptr;
        for (const PortFrame& frame : b.monitors[p].frames) {
            if (!frame.complete || !frame.real) continue;
            if (frame.start_cycle == cut) cut_frame = &frame;
            else if (frame.start_cycle < cut) previous = &frame;
            else if (!next) next = &frame;
        }
        if (!previous || !next || (!r && !cut_frame)) {
            b.checks.fail(group, format("port %d has no real frame before the cut, after it, or no cut frame", p));
            continue;
        }

        // the stimulus, and where the reads fall
        b.checks.check(group, previous->late_lines > 0,
                       format("port %d source frame %ld, the last before the cut, has no late line", p,
                              (long)previous->source_frame));
        b.checks.check(group, next->late_lines > 0,
                       format("port %d source frame %ld, the first after the cut, has no late line", p,
                              (long)next->source_frame));
        if (cut_frame)
            b.checks.check(group, cut_frame->loss_lines > 0,
                           format("port %d source frame %ld, which the cut ends, has no black line", p,
                                  (long)cut_frame->source_frame));
        const PortFrame* counted = b.next_locked_start(c, previous->start_cycle);
        b.checks.check(group, counted && counted->start_time + Bench::LATE_MOVES <= read_before->second.begin,
                       format("port %d source frame %ld is not counted before the read %s", p,
                              (long)previous->source_frame, before.c_str()));
        counted = b.next_locked_start(c, next->start_cycle);
        b.checks.check(group, counted && counted->start_time + Bench::LATE_MOVES <= read_after->second.begin,
                       format("port %d source frame %ld is not counted before the read %s", p,
                              (long)next->source_frame, after.c_str()));
        std::string late_before = format("%s ch%d LATE%d", before.c_str(), c, r);
        std::string late_after = format("%s ch%d LATE%d", after.c_str(), c, r);
        std::string cut_text = cut_frame ? format("source frame %ld cut with %d black lines",
                                                  (long)cut_frame->source_frame, cut_frame->loss_lines)
                                         : std::string("no frame cut");
        b.checks.info(group, format("port %d: source frame %ld with %d late lines, %s, source frame %ld with %d late "
                                    "lines; LATE%d %u %s and %u %s",
                                    p, (long)previous->source_frame, previous->late_lines, cut_text.c_str(),
                                    (long)next->source_frame, next->late_lines, r, b.readings[late_before],
                                    before.c_str(), b.readings[late_after], after.c_str()));
    }

    // the counts
    b.check_late_read(c, before, group, false);
    b.check_late_read(c, after, group, false);
}

// Channel 1 runs line lengths that outrun its source, so every real frame
// holds late lines, and two cuts come in the middle of them: the loss of
// source 1 in a kept frame, which cuts a frame on every port, and a pixel
// soft reset in a frame that port 4 plays alone. LATE is read right after the
// start of each cut frame and after each re-lock. The run ends with the late
// lines still running, so the final read has late lines in the last frame
// before it and in the frame in progress.
static void scenario_late_cut(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[1];
    int outrun = b.line_length_set(1, {188, 203, 279, 361}, true);
    ch.late_counted = true;
    const std::string loss = "the loss of source 1";
    const std::string reset = "the pixel channel 1 reset";
    for (const std::string& name : {loss, reset}) b.checks.group(format("ch1 LATE beside the cut by %s", name.c_str()));

    b.wait_kept_start(1);
    b.program(1, outrun);
    b.wait_spi("outrunning line lengths written");
    b.wait_locked(1, outrun, 2, 6, "line lengths that outrun the source");

    // loss in a kept frame, after port 4's start has counted the frame before
    b.wait_port0_start(1, 1);
    b.action("read LATE before the loss", [&b]() { b.read_counters(1, "before the loss", 4); });
    b.wait_spi("LATE read");
    lose_source(b, 1);
    b.wait_locked(1, outrun, 2, 12, "re-lock after the loss");
    b.wait_port0_start(1, -1);
    b.action("read LATE after the loss", [&b]() { b.read_counters(1, "after the loss", 4); });
    b.wait_spi("LATE read");

    // pixel soft reset in a frame that only port 4 plays
    b.wait_port0_start(1, 0);
    b.action("read LATE before the reset", [&b]() { b.read_counters(1, "before the reset", 4); });
    b.wait_spi("LATE read");
    b.wait_mid_frame(1);
    b.add("port 4 inside a line", [&b]() { return (b.top->port_lv >> 4) & 1; }, 1);
    b.soft_reset(1, 0x20, "pixel channel 1", 20, false);
    b.wait_locked(1, outrun, 2, 12, "re-lock after the pixel channel 1 reset");
    b.wait_port0_start(1, -1);
    b.action("read LATE after the reset", [&b]() { b.read_counters(1, "after the reset", 4); });
    b.wait_spi("LATE read");
    finish(b);

    b.action("LATE beside the cut frames", [&b, loss, reset]() {
        check_late_beside_cut(b, 1, 0, loss, "before the loss", "after the loss");
        check_late_beside_cut(b, 1, 1, reset, "before the reset", "after the reset");
    });
}

// Timing codes stop at pixel 600 of active line 500, scaled to the frame. The
// bus goes on with active samples and no timing code for 40 lines, well past
// the code time-out, and then the stream resumes in the middle of the frame.
// Then an EAV comes two words early, after 1918 samples at full size.
static void scenario_codes(Bench& b) {
    startup(b, 3);
    const Timing& t = b.timing;
    int line = 500 * t.height / 1080;
    int pixel = 600 * t.width / 1920;
    Channel& ch = b.channels[0];

    // codes stop mid-line
    std::string stop_name = "timing codes stopped mid-line";
    auto stop_at = std::make_shared<int64_t>(-1);
    b.wait_kept_start(0);
    b.action("plan the code loss", [&b, &ch, stop_at, line, pixel, stop_name]() {
        Source& s = b.sources[0];
        const Timing& t = b.timing;
        int64_t n = s.frame_of(s.position);
        const std::vector<uint16_t>& words = *s.frames[n % s.frames.size()];
        int64_t active = t.line_total - t.width;
        *stop_at = n * t.frame_words() + (int64_t)(t.first_active + line) * t.line_total + active + pixel;
        for (int64_t j = 0; j < 40LL * t.line_total; j++) {
            int64_t sample = (int64_t)line * t.width + pixel + j;
            int64_t y = (sample / t.width) % t.height;
            s.replace[*stop_at + j] = words[(t.first_active + y) * t.line_total + active + sample % t.width];
        }
        ch.excused[n] = format("ch0 bit-exact after %s", stop_name.c_str());
    });
    b.wait_source(0, stop_at, "source 0 reaches the code loss");
    b.action(stop_name, [&b, stop_name]() {
        disturbance(b, 0, stop_name);
        b.late_except_cut(0);
    });
    b.wait_locked(0, 0, 3, 12, "after the code loss");
    b.read_status("after the code loss");
    b.wait_frames(2);
    b.read_status("before the early EAV");

    // EAV two words early
    std::string eav_name = "an EAV two words early";
    auto eav_at = std::make_shared<int64_t>(-1);
    b.wait_kept_start(0);
    b.action("plan the early EAV", [&b, &ch, eav_at, line, eav_name]() {
        Source& s = b.sources[0];
        const Timing& t = b.timing;
        int64_t n = s.frame_of(s.position);
        const std::vector<uint16_t>& words = *s.frames[n % s.frames.size()];
        int64_t offset = (int64_t)(t.first_active + line + 1) * t.line_total;
        int64_t eav = n * t.frame_words() + offset;
        for (int i = 0; i < 4; i++) s.replace[eav - 2 + i] = words[offset + i];
        s.replace[eav + 2] = s.replace[eav + 3] = words[offset + 4];
        *eav_at = eav - 2;
        ch.excused[n] = format("ch0 bit-exact after %s", eav_name.c_str());
    });
    b.wait_source(0, eav_at, "source 0 reaches the early EAV");
    b.action(eav_name, [&b, eav_name]() { disturbance(b, 0, eav_name); });
    b.wait_locked(0, 0, 3, 12, "after the early EAV");
    b.read_status("after the early EAV");
    b.wait_frames(2);
    b.late_checks.push_back({0, "after the code loss", "before the early EAV",
                             "ch0 LATE counters after the code loss"});
    b.late_checks.push_back({0, "after the early EAV", "final", "ch0 LATE counters after the early EAV"});
    finish(b);
}

// Source 0 drops out in line first_active + 40 of a frame that only port 0
// plays. The bus carries no timing code for 15 lines, past capture's code
// time-out, and the stream then resumes 20 lines before the first active line
// of the next frame, so the source's frame timing has moved 53 short lines
// earlier while the flywheel is still locked. The returning frame is kept.
// Port 0 is still in its frame then, and ports 1 to 3 are idle.
static void scenario_return(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[0];
    std::string name = "the source returning with an earlier frame";
    auto cut_at = std::make_shared<int64_t>(-1);

    b.wait_kept_start(0);
    b.action("plan the drop-out", [&b, &ch, cut_at, name]() {
        Source& s = b.sources[0];
        const Timing& t = b.timing;
        int64_t n = s.frame_of(s.position) + 1;
        *cut_at = n * t.frame_words() + (int64_t)(t.first_active + 40) * t.line_total + t.line_total / 3;
        ch.excused[n] = format("ch0 bit-exact after %s", name.c_str());
    });
    b.wait_source(0, cut_at, "source 0 reaches the drop-out");
    b.action(name, [&b, name]() {
        Source& s = b.sources[0];
        const Timing& t = b.timing;
        int64_t n = s.frame_of(s.position);
        int64_t resume = (n + 1) * t.frame_words() + (int64_t)(t.first_active - 20) * t.line_total;
        int64_t silent = resume - 15LL * t.line_total;
        for (int64_t j = silent; j < resume; j++) s.replace[j] = BLACK;
        s.position = silent;
        s.word = s.fetch(s.position);
        disturbance(b, 0, name);
        b.late_except_cut(0);
    });
    b.wait_locked(0, 0, 3, 12, "after the return");
    finish(b);
}

// Board reset with the clock of source 0 stopped. Channel 0 must send black
// frames from its flywheel from the end of reset while channel 1 locks, and
// lock once the clock starts.
static void scenario_board(Bench& b) {
    b.src_clock(0).running = false;
    b.stopped_at_reset = 0;
    b.register_released = [&b]() {
        b.queue_read(0x0000, 1, [&b](const std::vector<uint32_t>& words) {
            b.checks.check("reset access", words[0] == ID_VALUE,
                           format("ID read from the first register clock after the board reset gave 0x%08x",
                                  words[0]));
        });
    };

    // The clock starts 1.25 flywheel periods after the reset, after two black frame starts.
    ps_t start = (ps_t)(1.25 * b.channels[0].reset.period * b.pix().period_ps()) + 2000000;
    b.timed.push_back({start, [&b]() {
        b.source_started = b.now;
        b.src_clock(0).resume(b.now);
        b.channels[0].recoveries.push_back({"source 0 clock starts", b.now, 3});
    }});

    b.wait_frames(b.options.program_delay_us * 1e6 / b.frame_ps());
    b.program(0, 0);
    b.program(1, 0);
    b.wait_spi("register files written");
    double reset_frame = b.channels[0].reset.period * b.pix().period_ps() / b.frame_ps();
    b.wait_locked(1, 0, 3, 20 + 1.2 * reset_frame, "start-up of channel 1");
    b.wait_locked(0, 0, 3, 12 + 0.5 * reset_frame, "lock once source 0 runs");
    b.read_status("locked");
    finish(b);
}

static void scenario_reset(Bench& b) {
    startup(b, 3);
    const struct {
        uint32_t bits;
        const char* name;
        double hold_frames;
    } resets[] = {{0x01, "source 0", 0},
                  {0x04, "engine channel 0", 0},
                  {0x10, "pixel channel 0", 0},
                  {0x01, "source 0 held 1.5 frames", 1.5}};
    for (const auto& reset : resets) {
        double hold_us = reset.hold_frames ? reset.hold_frames * b.frame_ps() * 1e-6 : 20;
        b.wait_kept_start(0);
        b.wait_mid_frame(0);
        b.wait_in_line(0);
        b.soft_reset(0, reset.bits, reset.name, hold_us, true);
        b.wait_locked(0, 0, 2, 12, format("re-lock after the %s reset", reset.name));
        b.commit_done(0, reset.name);
    }

    // register soft reset with a commit pending
    b.wait_kept_start(0);
    b.program(0, 1);
    b.action("register soft reset", [&b]() {
        b.queue_write(CONTROL, {0x100});
        b.queue_read(0x0000, 1, [&b](const std::vector<uint32_t>& words) {
            b.checks.check("reset access", words[0] == ID_VALUE,
                           format("ID read right after the register reset gave 0x%08x", words[0]));
        });
        b.queue_read(STATUS, 1, [&b](const std::vector<uint32_t>& words) {
            b.checks.check("reset access", (words[0] >> 4) & 1,
                           format("STATUS 0x%04x after the register reset, commit not pending", words[0]));
        });
    });
    b.wait_spi("register reset done");
    b.wait_locked(0, 1, 2, 6, "commit after the register reset");

    // source reset with the next set pending
    if (b.channels[0].sets.size() < 3) {
        b.action("third set", [&b]() { b.checks.fail("scenario", "channel 0 needs a third register set"); });
    } else {
        b.wait_kept_start(0);
        b.program(0, 2);
        b.wait_spi("set 2 pending");
        b.soft_reset(0, 0x01, "source 0 with a commit pending", 20, false);
        b.wait_locked(0, 2, 2, 12, "commit after re-lock");
    }

    // register soft reset with the timing errors of start-up on channel 1
    b.register_reset_interrupts(1);
    finish(b);
}

// A source soft reset of 20 us inside a line of a kept frame. The 30-frame
// ports must go on at their own rate, with black or real frames, so none of
// them may wait longer than two source frames and one 720p line for its next
// frame after the last one before the reset.
static void scenario_reset_cadence(Bench& b) {
    startup(b, 3);
    std::string name = "the short source 0 reset";
    auto reset_at = std::make_shared<ps_t>(NEVER);

    b.wait_kept_start(0);
    b.wait_mid_frame(0);
    b.wait_in_line(0);
    b.action("CONTROL 0x1", [&b, name, reset_at]() {
        b.queue_write(CONTROL, {0x01}, [&b, name, reset_at]() {
            *reset_at = b.now;
            disturbance(b, 0, name);
            b.late_except_cut(0);
        });
    });
    b.wait_spi("CONTROL written");
    b.wait_frames(20e6 / b.frame_ps());
    b.action("CONTROL 0x0", [&b]() { b.queue_write(CONTROL, {0}); });
    b.wait_spi("CONTROL released");
    b.wait_locked(0, 0, 3, 12, "re-lock after the short source reset");

    b.action("30-frame cadence", [&b, reset_at]() {
        std::string group = "ch0 30-frame ports across the short source reset";
        double pix_ps = b.pix().period_ps();
        double limit = 2 * b.frame_ps() / pix_ps + b.channels[0].sets[0].geometry[0].line_len + SYNC_CLOCKS;
        for (int p = 1; p < 4; p++) {
            std::vector<ps_t> starts;
            for (const PortFrame& frame : b.monitors[p].frames) starts.push_back(frame.start_time);
            std::sort(starts.begin(), starts.end());
            ps_t last = -1, next = -1;
            for (ps_t t : starts) {
                if (t <= *reset_at) last = t;
                else if (next < 0) next = t;
            }
            if (last < 0 || next < 0) {
                b.checks.fail(group, format("port %d: no frame before or after the reset", p));
                continue;
            }
            double gap = (next - last) / pix_ps;
            b.checks.info(group, format("port %d: next frame %.0f pixel clocks after its last one before the reset",
                                        p, gap));
            b.checks.check(group, gap <= limit,
                           format("port %d: no frame for %.0f pixel clocks, limit %.0f", p, gap, limit));
        }
    });
    finish(b);
}

// Opposite drift, then a bad protection bit on source 0 and a stall of source 1
static void scenario_drift(Bench& b) {
    startup(b, 3);
    b.wait_frames(2);

    b.action("corrupt a SAV", [&b]() {
        Source& s = b.sources[0];
        int64_t n = s.frame_of(s.position) + 2;
        int64_t line = b.timing.frame_lines - 3;
        int64_t at = n * b.timing.frame_words() + line * b.timing.line_total + b.timing.line_total - 4 -
                     b.timing.width + 3;
        s.corrupt[at] = 0x0100;
        b.channels[0].errors_injected++;
    });

    b.wait_mid_frame(1);
    b.action("stall source 1", [&b]() {
        Clock& clock = b.src_clock(1);
        clock.stop_requested = true;
        ps_t back = b.now + (ps_t)(100 * clock.period_ps());
        b.stalls[1].push_back({b.now, back});
        b.timed.push_back({back, [&b]() { b.src_clock(1).resume(b.now); }});
    });
    b.wait_frames(3);
    b.wait_locked(0, 0, 2, 6, "after the error");
    b.wait_locked(1, 0, 2, 6, "after the stall");
    finish(b);
}

static void scenario_full(Bench& b) {
    startup(b, 2);
    b.read_status("final");
}

// Channel 0 takes the second full-size set with other ratios on a kept frame
static void scenario_full_commit(Bench& b) {
    startup(b, 2);
    b.wait_kept_start(0);
    b.program(0, 1);
    b.wait_spi("second set written");
    b.wait_locked(0, 1, 2, 8, "commit of the second ratios");
    finish(b);
}

// Source 1's clock stops in active line 40 (scaled to the frame) of a frame
// that only port 4 plays, for a quarter of a frame, and the receiver comes
// back five lines before the next first active line. That frame starts about
// 0.4 frame early, well beyond port 4's vertical blanking, and the source is
// still locked because the code time-out counts source clocks only. The
// returning frame is kept, and its start event reaches the flywheel while
// port 4 is about 70% through its frame.
static void scenario_relock(Bench& b, int kept) {
    startup(b, kept);
    std::string name = "the early return of source 1";
    auto stop_at = std::make_shared<int64_t>(-1);
    auto returning = std::make_shared<int64_t>(-1);
    auto stopped = std::make_shared<ps_t>(NEVER);
    auto back = std::make_shared<ps_t>(NEVER);
    for (const std::string& group : {std::string("ch1 start event inside port 4's frame"),
                                     std::string("ch0 ports start together"), std::string("ch1 ports start together"),
                                     "ch1 lines across " + name, std::string("ch1 loss and lock interrupts")})
        b.checks.group(group);

    b.action("clear the interrupts", [&b]() {
        b.queue_write(IRQ_STATUS, {0xFFFF});
        b.expect_flags(1, "after the clear", 0x01, 0, 0, 0xFF);
    });
    b.wait_spi("interrupts cleared");

    b.wait_kept_start(1);
    b.action("plan the clock stop", [&b, stop_at, returning]() {
        Source& s = b.sources[1];
        const Timing& t = b.timing;
        int64_t n = s.frame_of(s.position) + 1;
        *stop_at = n * t.frame_words() + (int64_t)(t.first_active + 40 * t.height / 108) * t.line_total +
                   t.line_total / 3;
        *returning = n + 1;
    });
    b.wait_source(1, stop_at, "source 1 reaches the clock stop");
    b.action("stop source 1 clock", [&b, name, returning, stopped, back]() {
        Channel& ch = b.channels[1];
        const Timing& t = b.timing;
        disturbance(b, 1, name);
        b.late_except_cut(1);
        ch.losses.push_back({b.now, format("ch1 black frames after %s", name.c_str())});

        Clock& clock = b.src_clock(1);
        clock.stop_requested = true;
        *stopped = b.now;
        *back = b.now + (ps_t)(0.25 * clock.period_ps() * t.frame_words());
        b.stalls[1].push_back({*stopped, *back});
        int64_t resume = *returning * t.frame_words() + (int64_t)(t.first_active - 5) * t.line_total;
        b.timed.push_back({*back, [&b, resume]() {
            Source& s = b.sources[1];
            s.position = resume;
            s.word = s.fetch(resume);
            b.src_clock(1).resume(b.now);
        }});
    });

    // still locked while the clock is away, because the flywheel has not expired
    b.wait_frames(0.125);
    b.action("flags with the clock stopped",
             [&b]() { b.expect_flags(1, "with the clock stopped", 0x01, 0x08, 0, 0x0F); });
    b.wait_spi("flags read");

    b.add("start event of the returning frame", [&b, returning]() {
        auto hit = b.sources[1].first_active.find(*returning);
        if (hit == b.sources[1].first_active.end()) return false;
        double event = hit->second + b.channels[1].sets[0].delay * b.source_line_ps(1);
        return b.now >= event + 0.1 * b.frame_ps();
    }, 2);
    b.action("flags after the returning start", [&b]() {
        b.expect_flags(1, "after the returning start", 0x02, 0x01, 0x01, 0x0E);
        b.queue_write(IRQ_STATUS, {0xFF00});
    });
    b.wait_spi("flags read and cleared");

    b.wait_locked(1, 0, kept, 12, "re-lock after the early return");
    b.action("flags after the re-lock", [&b]() { b.expect_flags(1, "after the re-lock", 0x01, 0, 0x02, 0x0D); });
    b.wait_spi("flags read");
    finish(b);

    b.action("checks across the early return", [&b, name, returning, stopped, back]() {
        b.check_early_start(1, *returning, *stopped, *back);
        b.check_start_groups(0);
        b.check_start_groups(1);
        b.check_lines_since(1, *stopped, name);
        b.check_undisturbed(0, 0, NEVER, name);
    });
}

// ----------------------------------------------------------------------
// port frame longer than the bound

// Reads STATUS until the commit of channel c is no longer pending, then
// checks the set error bit of both channels.
static void expect_set_error(Bench& b, int c, bool flagged, const std::string& what) {
    auto state = std::make_shared<int>(0);
    auto next = std::make_shared<ps_t>(0);
    b.add(format("commit of %s done", what.c_str()), [&b, c, flagged, what, state, next]() {
        if (*state == 2) return true;
        if (*state == 1 || b.now < *next || !b.spi.idle()) return false;
        *state = 1;
        b.queue_read(STATUS, 1, [&b, c, flagged, what, state, next](const std::vector<uint32_t>& words) {
            if ((words[0] >> (8 * c + 4)) & 1) {
                *state = 0;
                *next = b.now + 20000000;
                return;
            }
            *state = 2;
            std::string group = format("ch%d set error in STATUS", c);
            b.checks.info(group, format("%s: STATUS 0x%04x", what.c_str(), words[0]));
            b.checks.check(group, ((words[0] >> (8 * c + 6)) & 1) == flagged,
                           format("%s: STATUS 0x%04x, set error of ch%d %s", what.c_str(), words[0], c,
                                  flagged ? "clear" : "set"));
            b.checks.check(group, !((words[0] >> (8 * (1 - c) + 6)) & 1),
                           format("%s: STATUS 0x%04x, set error of ch%d set", what.c_str(), words[0], 1 - c));
        });
        return false;
    }, 12);
}

// OVERRUNS of channel c may rise by one a source row while the flagged set
// is in force, and LATE of a port by the black lines that it sent in that
// time. Neither rises once the legal set is back.
static void check_flagged_counters(Bench& b, int c, const Window& stretch, const std::string& before,
                                   const std::string& after, const std::string& last) {
    std::string group = format("ch%d counters across the long port 0 frame", c);
    for (const std::string& tag : {before, after, last})
        if (!b.read_times.count(tag)) b.checks.fail(group, "status was never read " + tag);
    if (!b.read_times.count(before) || !b.read_times.count(after)) return;

    auto value = [&](const std::string& tag, const std::string& name) { return b.reading(tag, c, name, group); };
    double frames = (b.read_times[after] - b.read_times[before]) / b.frame_ps();
    long rows = (long)std::ceil(frames + 1) * b.timing.height;
    uint32_t overruns[3] = {value(before, "OVERRUNS"), value(after, "OVERRUNS"), value(last, "OVERRUNS")};
    b.checks.info(group, format("OVERRUNS %u, %u, %u, at most %ld rows in %.1f source frames", overruns[0],
                                overruns[1], overruns[2], rows, frames));
    b.checks.check(group, overruns[1] - overruns[0] <= (uint32_t)rows,
                   format("OVERRUNS rose from %u to %u with the long frame", overruns[0], overruns[1]));
    b.checks.check(group, overruns[2] == overruns[1],
                   format("OVERRUNS rose from %u to %u with the legal set back", overruns[1], overruns[2]));
    for (int r = 0; r < 4; r++) {
        std::string name = format("LATE%d", r);
        uint32_t late[3] = {value(before, name), value(after, name), value(last, name)};
        long black = 0;
        for (const PortFrame& frame : b.monitors[4 * c + r].frames) {
            if (frame.start_time < stretch.from || frame.start_time >= b.read_times[after]) continue;
            for (char line : frame.black) black += line;
        }
        b.checks.info(group, format("%s %u, %u, %u, port %d sent %ld black lines", name.c_str(), late[0], late[1],
                                    late[2], 4 * c + r, black));
        b.checks.check(group, late[1] - late[0] <= (uint32_t)black,
                       format("%s rose from %u to %u, more than the %ld black lines of port %d", name.c_str(),
                              late[0], late[1], black, 4 * c + r));
        b.checks.check(group, late[2] == late[1],
                       format("%s rose from %u to %u with the legal set back", name.c_str(), late[1], late[2]));
    }
}

// Channel 0 takes a set whose port 0 frame is one source line longer than
// the bound, which the register side flags. A frame start that finds port 0
// still in its frame may drop the lock, so channel 0 owes only whole lines
// and bounded counters until a legal set has taken effect and re-locked,
// and from then on it is bit-exact. Channel 1 is bit-exact throughout.
static void scenario_framelen(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[0];
    int longer = b.set_named(0, "regs_ch0_frame_long.txt");
    int legal = b.set_named(0, "regs_ch0_frame_legal.txt");
    ch.sets[longer].flagged = true;
    ch.status_exempt = true;
    ch.overruns_bounded = true;
    std::string name = "the long port 0 frame";
    for (const std::string& group : {std::string("ch0 set error in STATUS"), "ch0 counters across " + name,
                                     "ch0 lines across " + name, std::string("ch0 bit-exact from the legal set"),
                                     "ch1 undisturbed by " + name + " on ch0"})
        b.checks.group(group);

    b.read_status("before the long frame");
    b.wait_kept_start(0);
    b.action("long frame committed", [&b, name]() {
        Window stretch;
        stretch.from = b.now;
        stretch.group = "ch0 frames of " + name;
        b.channels[0].unchecked.push_back(stretch);
    });
    b.program(0, longer);
    b.wait_spi("long frame written");
    expect_set_error(b, 0, true, name);
    b.wait_frames(6);
    b.read_status("with the long frame");

    b.program(0, legal);
    b.wait_spi("legal set written");
    expect_set_error(b, 0, false, "the legal set");
    b.wait_locked(0, legal, 3, 20, "legal set after the long frame");
    b.read_status("after the long frame");
    b.wait_frames(2);
    finish(b);

    b.action("checks across the long frame", [&b, legal, name]() {
        Channel& ch = b.channels[0];
        Window& stretch = ch.unchecked.back();
        for (int r = 0; r < 4; r++)
            for (const PortFrame& frame : b.monitors[r].frames)
                if (frame.matched && frame.set == legal && frame.start_time > stretch.from)
                    stretch.to = std::min(stretch.to, frame.start_time);
        b.checks.info("ch0 bit-exact from the legal set",
                      format("frames unchecked from %.3f to %.3f ms", stretch.from * 1e-9, stretch.to * 1e-9));
        check_flagged_counters(b, 0, stretch, "before the long frame", "with the long frame", "final");
        b.check_lines_since(0, stretch.from, name);
        b.check_bit_exact_from(0, legal, "the legal set");
        b.check_undisturbed(1, stretch.from, b.now, name + " on ch0");
    });
}

// early frame starts

// A frame start of channel 0 moved earlier by whole source lines, and the
// rule's verdict on it
struct EarlyStart {
    int lines = 0;
    bool kept = false;
    bool loss = false;
    std::string name;
    int64_t frame = -1;
    int64_t skip_from = -1;
    ps_t skipped = NEVER;
    int64_t cut_cycle = -1;
    // time for which the source clock was held before the early frame's SAV
    ps_t held = 0;
};

using EarlyStarts = std::shared_ptr<std::vector<EarlyStart>>;

static bool kept_frame(const EarlyStart& start, int64_t n) {
    return ((n - start.frame) % 2 == 0) == start.kept;
}

// Source 0 skips start.lines lines from the horizontal blanking of one line
// to the same word of a later line. Both words are blanking, so every line
// and timing code stays whole and only the next first active line moves.
// The skip lies in the vertical blanking where it fits, and otherwise cuts
// the last active lines of the frame before the early one.
// frame_ok can rule out a frame for the early start, and plan_done sees the plan.
static void early_start(Bench& b, EarlyStarts starts, size_t i, std::function<bool(int64_t)> frame_ok = nullptr,
                        std::function<void(EarlyStart&)> plan_done = nullptr) {
    const EarlyStart& planned = (*starts)[i];

    b.wait_kept_start(0);
    b.action(format("plan the %s", planned.name.c_str()), [&b, starts, i, frame_ok, plan_done]() {
        EarlyStart& start = (*starts)[i];
        const Timing& t = b.timing;
        Source& s = b.sources[0];
        int64_t kept = s.frame_of(s.position);
        int64_t line = std::min<int64_t>(t.first_active + t.height, t.first_active + t.frame_lines - 1 - start.lines);
        for (int64_t n = kept + (start.kept ? 2 : 1);; n += 2) {
            start.frame = n;
            start.skip_from = (n - 1) * t.frame_words() + line * t.line_total + 8;
            if (start.skip_from > s.position + 2LL * t.line_total && (!frame_ok || frame_ok(n))) break;
        }
        if (plan_done) plan_done(start);
    });

    b.add(format("source 0 skips %d lines", planned.lines), [&b, starts, i]() {
        EarlyStart& start = (*starts)[i];
        const Timing& t = b.timing;
        Source& s = b.sources[0];
        if (start.skip_from < 0 || s.position < start.skip_from) return false;
        int64_t sav = start.skip_from - 8 + t.line_total - 4 - t.width;
        if (s.position + 2 > sav) {
            b.checks.fail("scenario", format("source 0 passed word %ld before the skip for the %s",
                                             (long)start.skip_from, start.name.c_str()));
            return true;
        }
        s.position += (int64_t)start.lines * t.line_total;
        s.word = s.fetch(s.position);
        start.skipped = b.now;
        if (start.loss) {
            Channel& ch = b.channels[0];
            ch.disturb.push_back(b.now);
            ch.recoveries.push_back({"the " + start.name, b.now, 2});
            ch.losses.push_back({b.now, "ch0 black frames after the " + start.name});
            ch.status_exempt = true;
            start.cut_cycle = b.monitors[0].last_start();
            b.late_except_cut(0);
        }
        return true;
    }, 8);

    // flags once a loss at the first active line or at the flywheel's expiry has come
    b.add("a third of a frame after the early first active line", [&b, starts, i]() {
        const EarlyStart& start = (*starts)[i];
        auto hit = b.sources[0].first_active.find(start.frame);
        if (start.skipped == NEVER || hit == b.sources[0].first_active.end()) return false;
        return b.now >= hit->second + (ps_t)(0.3 * b.frame_ps());
    }, 4);
    b.action("flags after the early start", [&b, starts, i]() {
        const EarlyStart& start = (*starts)[i];
        std::string when = "after the " + start.name;
        if (start.loss)
            b.expect_flags(0, when, 0, 0x01, 0x01, 0x1E);
        else
            b.expect_flags(0, when, 0x01, 0, 0, 0x1F);
        b.queue_write(IRQ_STATUS, {0xFFFF});
    });
    b.wait_spi("flags read");

    b.wait_locked(0, 0, 2, 12, "after the " + planned.name);
    if (!planned.loss) return;
    b.action("flags after the re-lock", [&b, starts, i]() {
        b.expect_flags(0, "after the re-lock from the " + (*starts)[i].name, 0x01, 0, 0x02, 0x1D);
        b.queue_write(IRQ_STATUS, {0xFFFF});
    });
    b.wait_spi("flags read");
}

// What the ports did around one early start. A start that finds every port
// in blanking leaves frames N, N + 1 and N + 2 bit-exact. Any other is a
// loss: the ports cut their frame at the early first active line, send black
// frames, and re-lock on the first kept frame after a clean one, N + 3 after
// a kept early start N + 1 and N + 4 after a non-kept one. A kept start more
// than 2 x frame_lines - D - 2 x height lines early (24 on the short frame)
// re-locks at N + 5 instead, and no size here comes in that band.
static void check_early_start(Bench& b, const std::vector<EarlyStart>& starts, size_t i) {
    const EarlyStart& start = starts[i];
    std::string group = "ch0 " + start.name;
    const Timing& t = b.timing;
    const RegisterSet& set = b.channels[0].sets[0];
    Source& s = b.sources[0];
    double pix_ps = b.pix().period_ps();
    if (start.skipped == NEVER || !s.first_active.count(start.frame) || !s.first_active.count(start.frame - 1)) {
        b.checks.fail(group, "the early start never came");
        return;
    }
    ps_t begin = s.first_active[start.frame];
    ps_t end = i + 1 < starts.size() ? starts[i + 1].skipped : NEVER;

    // the stimulus
    double early = (b.frame_ps() - (begin - s.first_active[start.frame - 1])) / b.source_line_ps(0);
    double want = start.lines - start.held / b.source_line_ps(0);
    b.checks.check(group, std::abs(early - want) < 0.01,
                   format("source frame %ld starts %.3f lines early, want %.3f", (long)start.frame, early, want));
    double owed[4];
    const PortFrame* last[4] = {nullptr, nullptr, nullptr, nullptr};
    for (int r = 0; r < 4; r++) {
        for (const PortFrame& frame : b.monitors[r].frames)
            if (frame.start_time <= begin) last[r] = &frame;
        const Geometry& g = last[r] ? last[r]->geometry : set.geometry[r];
        owed[r] = last[r] ? (last[r]->start_time + (double)g.height * g.line_len * pix_ps - begin) / pix_ps : -1e9;
    }
    b.checks.info(group, format("source frame %ld (%s) starts %.3f lines early, ports 0 to 3 end their frames %.0f, "
                                "%.0f, %.0f and %.0f pixel clocks after its first active line",
                                (long)start.frame, start.kept ? "kept" : "not kept", early, owed[0], owed[1],
                                owed[2], owed[3]));
    bool expiry = start.lines > t.frame_lines - set.delay;
    if (!start.loss) {
        for (int r = 0; r < 4; r++)
            b.checks.check(group, owed[r] < 0,
                           format("port %d still owes %.0f pixel clocks at the early first active line", r, owed[r]));
    } else if (!expiry) {
        b.checks.check(group, owed[0] > 0,
                       format("port 0 ended its frame %.0f pixel clocks before the early first active line", -owed[0]));
    } else {
        // The start event of the frame before never went out, and the early
        // frame's event would come past the flywheel's limit.
        for (const PortFrame& frame : b.monitors[0].frames)
            b.checks.check(group, frame.source_frame != start.frame - 1,
                           format("port 0 started source frame %ld, which should have had no start event",
                                  (long)start.frame - 1));
        if (last[0]) {
            double event = begin + set.delay * b.source_line_ps(0);
            double gap = (event - last[0]->start_time) / pix_ps;
            b.checks.info(group, format("start event %.0f pixel clocks after port 0's last start", gap));
            b.checks.check(group, gap > set.period + set.geometry[0].line_len + SYNC_CLOCKS,
                           format("start event only %.0f pixel clocks after port 0's last start", gap));
        }
    }

    // the outcome on each port
    int64_t relock = start.frame + (start.kept ? 2 : 3);
    for (int r = 0; r < 4; r++) {
        const PortMonitor& monitor = b.monitors[r];
        if (!start.loss) {
            for (int64_t n = start.frame - 1; n <= start.frame + 1; n++) {
                if (r && !kept_frame(start, n)) continue;
                const PortFrame* found = nullptr;
                for (const PortFrame& frame : monitor.frames)
                    if (frame.complete && frame.real && frame.source_frame == n) found = &frame;
                b.checks.check(group, found && found->matched && found->late_lines == 0,
                               format("port %d source frame %ld is %s", r, (long)n,
                                      !found            ? "missing"
                                      : !found->matched ? "not bit-exact"
                                                        : "late"));
            }
            continue;
        }

        int black = 0;
        const PortFrame* first = nullptr;
        for (const PortFrame& frame : monitor.frames) {
            if (frame.start_time <= start.skipped) continue;
            if (frame.complete && frame.real) {
                first = &frame;
                break;
            }
            black += frame.complete;
        }
        b.checks.info(group, format("port %d: %d black frames, then source frame %ld", r, black,
                                    first ? (long)first->source_frame : -1L));
        b.checks.check(group, first && first->source_frame == relock && first->matched && !first->late_lines,
                       format("port %d re-locks on source frame %ld, want %ld", r,
                              first ? (long)first->source_frame : -1L, (long)relock));
        b.checks.check(group, black > 0 || r, format("port %d sent no black frame before the re-lock", r));

        // Rows of the cut frame that are in the band buffers may still go out
        // until the start event carries the loss to the ports. From then on
        // the line in progress ends and every later line is black.
        double event = set.delay * b.source_line_ps(0) / pix_ps + SYNC_CLOCKS;
        for (const PortFrame& frame : monitor.frames) {
            if (frame.start_cycle != start.cut_cycle) continue;
            int real = 0, after = 0;
            for (int k = 0; k < frame.lines; k++) {
                double at = (frame.start_time + (double)k * frame.geometry.line_len * pix_ps - begin) / pix_ps;
                real += !frame.black[k];
                after += at > 0 && !frame.black[k];
                if (at <= 0)
                    b.checks.check(group, !frame.black[k],
                                   format("port %d line %d of source frame %ld is black, %.0f pixel clocks before "
                                          "the early first active line",
                                          r, k, (long)frame.source_frame, -at));
                else if (at > event)
                    b.checks.check(group, frame.black[k],
                                   format("port %d line %d of source frame %ld is real, %.0f pixel clocks after the "
                                          "early first active line",
                                          r, k, (long)frame.source_frame, at));
            }
            b.checks.info(group, format("port %d: %d real lines of source frame %ld, which the loss cuts, %d of them "
                                        "after the early first active line",
                                        r, real, (long)frame.source_frame, after));
        }
    }

    // every line a row of its own frame, and no black row in a frame that the ports keep
    ps_t from = start.skipped - (ps_t)b.frame_ps();
    for (int r = 0; r < 4; r++) {
        for (const PortFrame& frame : b.monitors[r].frames) {
            if (frame.start_time < from || frame.start_time >= end || !frame.complete) continue;
            if (!frame.real) {
                b.checks.check(group, start.loss && frame.start_time > start.skipped,
                               format("port %d black frame at %.3f us", r, frame.start_time * 1e-6));
                continue;
            }
            b.checks.check(group, frame.matched,
                           format("port %d frame at %.3f us (source frame %ld) has lines that are no row of that "
                                  "frame",
                                  r, frame.start_time * 1e-6, (long)frame.source_frame));
            if (b.fault_cut(0, frame)) continue;
            int black = 0;
            for (char line : frame.black) black += line;
            b.checks.check(group, black == 0,
                           format("port %d source frame %ld, which the ports keep, has %d black lines", r,
                                  (long)frame.source_frame, black));
        }
    }
}

// The engine's frame before an early start is short by the skipped lines,
// so its BUSY reading says nothing of the engine's budget on a whole frame.
// Such a reading is taken out of the busy check and listed, and only where
// FRAME_CYCLES matches the shortened frame.
static void set_aside_short_frames(Bench& b, const std::vector<EarlyStart>& starts) {
    if (!b.options.frame_reads) return;
    std::string group = "ch0 engine busy of frames that an early start cut short";
    double line_cycles = b.timing.line_total * (double)b.eng().hz / b.src_clock(0).hz;
    std::vector<Bench::BusyReading>& log = b.busy_log[0];
    for (const EarlyStart& start : starts) {
        double want = (b.timing.frame_lines - start.lines) * line_cycles;
        bool found = false;
        for (size_t j = 0; j < log.size();) {
            if (log[j].at < start.skipped || std::abs(log[j].cycles - want) > 0.002 * want) {
                j++;
                continue;
            }
            if (!found)
                b.checks.info(group, format("%.3f ms: BUSY %u FRAME_CYCLES %u, %.1f%% of a frame %d lines short",
                                            log[j].at * 1e-9, log[j].busy, log[j].cycles,
                                            100.0 * log[j].busy / log[j].cycles, start.lines));
            found = true;
            log.erase(log.begin() + j);
        }
        b.checks.check(group, found, format("no FRAME_CYCLES reading of %.0f after the %s", want, start.name.c_str()));
    }
}

// Channel 0 takes each early start in turn, on a kept and on a non-kept
// frame, with the LATE rule and TIMING_ERRORS checked exactly.
static void scenario_early(Bench& b, const std::vector<std::pair<int, bool>>& moves, int kept) {
    startup(b, kept);
    Channel& ch = b.channels[0];
    const RegisterSet& set = ch.sets[0];
    ch.late_counted = true;

    // Port 0's blanking less D decides the verdict, 45 - D lines at full size.
    double clocks_a_line = b.timing.line_total * (double)b.pix().hz / b.src_clock(0).hz;
    double blanking = (set.period - (double)set.geometry[0].height * set.geometry[0].line_len) / clocks_a_line;
    auto starts = std::make_shared<std::vector<EarlyStart>>();
    for (const auto& move : moves) {
        EarlyStart start;
        start.lines = move.first;
        start.kept = move.second;
        start.loss = start.lines > blanking - set.delay;
        start.name = format("frame start %d lines early on a %s frame", start.lines, start.kept ? "kept" : "non-kept");
        starts->push_back(start);
        b.checks.group("ch0 " + start.name);
    }
    for (const std::string& group : {std::string("ch0 ports start together"), std::string("ch0 loss and lock interrupts"),
                                     std::string("ch0 lines across the early frame starts"),
                                     std::string("ch1 undisturbed by the early frame starts on ch0")})
        b.checks.group(group);

    b.action("clear the interrupts", [&b]() { b.queue_write(IRQ_STATUS, {0xFFFF}); });
    b.wait_spi("interrupts cleared");
    for (size_t i = 0; i < starts->size(); i++) early_start(b, starts, i);
    finish(b);

    b.action("checks across the early starts", [&b, starts]() {
        for (size_t i = 0; i < starts->size(); i++) check_early_start(b, *starts, i);
        b.check_start_groups(0);
        if (starts->front().skipped != NEVER)
            b.check_lines_since(0, starts->front().skipped, "the early frame starts");
        b.check_undisturbed(1, 0, NEVER, "the early frame starts on ch0");
        set_aside_short_frames(b, *starts);
    });
}

// Short frames: one line, one line inside and one past the end of port 0's
// frame, the middle of the band between port 0's blanking less D and its
// blanking, one line past port 0's blanking, and all but eight lines of a frame.
static void scenario_early_short(Bench& b) {
    const RegisterSet& set = b.channels[0].sets[0];
    double clocks_a_line = b.timing.line_total * (double)b.pix().hz / b.src_clock(0).hz;
    int blanking = (int)std::lround((set.period - (double)set.geometry[0].height * set.geometry[0].line_len) /
                                    clocks_a_line);
    int margin = blanking - set.delay;
    std::vector<std::pair<int, bool>> moves;
    for (int lines : {1, margin - 1, margin + 1, (margin + blanking) / 2, blanking + 1, b.timing.frame_lines - 8})
        for (bool kept : {true, false}) moves.push_back({lines, kept});
    scenario_early(b, moves, 3);
}

// frame starts that cut a header group

// Sequencer and loss-of-signal signals of one channel, made readable by
// tb_core.vlt. They are found by scope name, because Verilator inlines the
// channel in some builds and not in others.
struct Probe {
    const uint8_t* state = nullptr;
    const uint8_t* head_count = nullptr;
    const uint8_t* frame_start = nullptr;
    const uint16_t* vrow = nullptr;
    const uint16_t* row_end = nullptr;
    const uint8_t* clock_active = nullptr;

    template <typename T>
    static const T* find(VerilatedContext* context, const std::string& scope_name, const char* name) {
        const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
        const VerilatedVar* var = scope ? scope->varFind(name) : nullptr;
        VerilatedVarType type = sizeof(T) == 1 ? VLVT_UINT8 : VLVT_UINT16;
        if (!var || var->vltype() != type)
            throw std::runtime_error(format("%s.%s is not readable, is tb_core.vlt in the build?",
                                            scope_name.c_str(), name));
        return (const T*)var->datap();
    }

    void connect(VerilatedContext* context, int c) {
        std::string channel = format("TOP.scl_core.channel[%d]", c);
        std::string sequencer = channel + ".channel.sequencer";
        state = find<uint8_t>(context, sequencer, "state");
        head_count = find<uint8_t>(context, sequencer, "head_count");
        frame_start = find<uint8_t>(context, sequencer, "frame_start");
        vrow = find<uint16_t>(context, sequencer, "vrow");
        row_end = find<uint16_t>(context, sequencer, "row_end");
        clock_active = find<uint8_t>(context, channel + ".los", "clock_active");
    }
};

// scl_sequencer states
static const int ST_REST0 = 9, ST_HEAD = 11, ST_RELOAD = 14;

static std::string sequencer_state(int state) {
    static const char* names[16] = {"ST_IDLE", "ST_LOAD0", "ST_LOAD1", "ST_CALC", "ST_SIZE", "ST_BAND",
                                    "ST_SPAN", "ST_STORE", "ST_PICK", "ST_REST0", "ST_REST1", "ST_HEAD",
                                    "ST_COL", "ST_END", "ST_RELOAD", "state 15"};
    return names[state & 15];
}

// The source clock stops this many words before the early frame's SAV, in
// horizontal blanking, for at most 100 source clocks (673 ns). The drift
// scenario stalls a source as long without a loss, and the loss-of-signal
// monitor needs 64 register clocks (2.37 us) without an edge.
static const int HOLD_WORDS = 4;
static const int LONGEST_HOLD_CLOCKS = 100;

struct HeaderCut {
    int aim = 0;
    int64_t frame = -1;
    ps_t held_from = NEVER;
    ps_t resumed = NEVER;
    bool steered = false;
    bool clock_lost = false;
    int state = -1;
    int headers = -1;
};

// Tile rows run at a fixed period within a tile, so while source 0 is held
// before the SAV, the next header groups of the tile in progress are known.
// The clock is let go so that the SAV, and the frame start a measured
// latency later, reach the sequencer with the aimed number of headers of a
// group sent.
struct Steering {
    Probe probe;
    std::vector<ps_t> latency;
    std::vector<HeaderCut> cuts;
    int current = -1;
    bool holding = false;
    bool previous_start = false;
    int64_t group = -1;
    int period = 0;
    int group_row = 0;
    int rows_after = 0;

    // the middle of the measured latencies from the SAV to start_ctrl
    double middle_latency() const {
        if (latency.empty()) return 0;
        auto range = std::minmax_element(latency.begin(), latency.end());
        return 0.5 * (*range.first + *range.second);
    }
};

static void steer(Bench& b, std::shared_ptr<Steering> steering, EarlyStarts starts) {
    Steering& s = *steering;
    int64_t cycle = b.eng().rises;
    int state = *s.probe.state;
    int head = *s.probe.head_count;
    bool start = *s.probe.frame_start & 1;
    Source& source = b.sources[0];

    // header groups of the tile in progress
    if (state == ST_REST0) {
        s.group = -1;
        s.period = 0;
    }
    if (state == ST_HEAD && head == 0 && !start) {
        int row = *s.probe.vrow;
        s.period = s.group >= 0 && row == s.group_row + 1 ? (int)(cycle - s.group) : 0;
        s.group = cycle;
        s.group_row = row;
        s.rows_after = (int)*s.probe.row_end - row;
    }

    // what the sequencer was doing when start_ctrl rose
    if (start && !s.previous_start) {
        int64_t n = source.frame_of(source.position);
        HeaderCut* cut = s.current >= 0 ? &s.cuts[s.current] : nullptr;
        if (cut && n == cut->frame) {
            cut->state = state;
            cut->headers = head;
            s.current = -1;
            if (b.options.verbose)
                fprintf(stderr, "%10.3f us  frame start of source frame %ld in %s with head_count %d\n",
                        b.now * 1e-6, (long)n, sequencer_state(state).c_str(), head);
        } else if (!cut && source.first_active.count(n)) {
            ps_t after = b.now - source.first_active[n];
            if (after < 30 * b.eng().period_ps()) s.latency.push_back(after);
        }
    }
    s.previous_start = start;

    if (s.current < 0) return;
    HeaderCut& cut = s.cuts[s.current];
    if (cut.held_from != NEVER && !*s.probe.clock_active) cut.clock_lost = true;
    if (!s.holding) return;

    // the earliest aimed edge of this tile that the SAV can still reach
    double period = b.eng().period_ps();
    double lead = s.middle_latency() + HOLD_WORDS * b.src_clock(0).period_ps();
    ps_t last = cut.held_from + (ps_t)(LONGEST_HOLD_CLOCKS * b.src_clock(0).period_ps());
    ps_t resume = NEVER;
    if (s.period > 0 && !s.latency.empty()) {
        for (int j = 1; j <= s.rows_after; j++) {
            int64_t target = s.group + (int64_t)j * s.period + cut.aim;
            ps_t at = b.now + (ps_t)((target - cycle) * period - lead);
            if (at <= b.now) continue;
            if (at <= last) {
                resume = at;
                cut.steered = true;
            }
            break;
        }
    }
    if (resume == NEVER && b.now + (ps_t)period > last) resume = last;
    if (resume == NEVER) return;

    s.holding = false;
    size_t index = s.current;
    b.timed.push_back({resume, [&b, steering, starts, index]() {
        HeaderCut& cut = steering->cuts[index];
        cut.resumed = b.now;
        b.stalls[0].push_back({cut.held_from, b.now});
        (*starts)[index].held = b.now - cut.held_from;
        b.src_clock(0).resume(b.now);
    }});
}

// The cuts, and the row that the cut groups endanger: row 0 of rendition 0
// in the first frame after the re-lock, which is the first tile row after
// the cut.
static void check_header_cuts(Bench& b, const Steering& s, const std::vector<EarlyStart>& starts) {
    std::string group = "ch0 sequencer at the early frame starts";
    std::string hold_group = "ch0 source clock holds";
    std::string row_group = "ch0 row 0 of port 0 after each re-lock";
    std::string latency_group = "ch0 latency from the SAV to start_ctrl";
    double period = b.eng().period_ps();
    double src_period = b.src_clock(0).period_ps();

    if (s.latency.size() < 4) {
        b.checks.fail(latency_group, format("only %zu ordinary frame starts measured", s.latency.size()));
    } else {
        auto range = std::minmax_element(s.latency.begin(), s.latency.end());
        b.checks.info(latency_group, format("%zu ordinary frame starts, %.2f to %.2f engine cycles", s.latency.size(),
                                            *range.first / period, *range.second / period));
        b.checks.check(latency_group, *range.second - *range.first < period,
                       format("the latency spans %.2f engine cycles", (*range.second - *range.first) / period));
    }

    int after[3] = {0, 0, 0};
    for (size_t i = 0; i < s.cuts.size(); i++) {
        const HeaderCut& cut = s.cuts[i];
        const EarlyStart& start = starts[i];
        bool group_state = cut.state == ST_HEAD || cut.state == ST_RELOAD;
        bool cut_group = group_state && (cut.headers == 1 || cut.headers == 2);
        if (cut_group) after[cut.headers]++;
        std::string doing = cut.state < 0 ? "never seen"
                            : cut_group   ? format("%s after %d header%s", sequencer_state(cut.state).c_str(),
                                                   cut.headers, cut.headers == 1 ? "" : "s")
                                          : format("%s, head_count %d, no group cut",
                                                   sequencer_state(cut.state).c_str(), cut.headers);
        b.checks.info(group, format("source frame %ld, %d lines early less a hold of %.0f ns, aimed at %d "
                                    "header%s%s: %s",
                                    (long)cut.frame, start.lines, start.held * 1e-3, cut.aim, cut.aim == 1 ? "" : "s",
                                    cut.steered ? "" : " (no tile row to steer by)", doing.c_str()));
        b.checks.check(group, cut.state >= 0, format("start_ctrl of source frame %ld was never seen", (long)cut.frame));

        b.checks.check(hold_group, cut.held_from != NEVER && cut.resumed != NEVER,
                       format("source 0 was not held before the SAV of source frame %ld", (long)cut.frame));
        if (cut.resumed != NEVER && cut.held_from != NEVER) {
            double clocks = (cut.resumed - cut.held_from) / src_period;
            b.checks.check(hold_group, clocks <= LONGEST_HOLD_CLOCKS + 0.01,
                           format("source 0 held %.1f source clocks before source frame %ld", clocks,
                                  (long)cut.frame));
        }
        b.checks.check(hold_group, !cut.clock_lost,
                       format("source clock active fell while source 0 was held before source frame %ld",
                              (long)cut.frame));

        const PortFrame* relock = nullptr;
        for (const PortFrame& frame : b.monitors[0].frames)
            if (frame.start_time > start.skipped && frame.complete && frame.real) {
                relock = &frame;
                break;
            }
        if (!relock) {
            b.checks.fail(row_group, format("port 0 sent no real frame after source frame %ld", (long)cut.frame));
            continue;
        }
        std::string lines;
        for (int line : relock->bad_lines) lines += format(" %d", line);
        b.checks.check(row_group, !relock->black[0],
                       format("port 0 source frame %ld sent line 0 black, so it was not compared",
                              (long)relock->source_frame));
        b.checks.check(row_group, relock->matched && relock->bad_lines.empty(),
                       format("port 0 source frame %ld differs from the model on lines%s",
                              (long)relock->source_frame, lines.empty() ? " (none compared)" : lines.c_str()));
    }
    b.checks.info(group, format("%d frame starts after one header of a group, %d after two", after[1], after[2]));
    b.checks.check(group, after[1] > 0, "no frame start came after exactly one header of a group");
    b.checks.check(group, after[2] > 0, "no frame start came after exactly two headers of a group");
}

// Channel 0 takes four non-kept frame starts 15 to 18 lines early, in the
// loss band, while the engine still runs the tile rows of the last bands of
// the frame before. From 19 lines on it has finished them. A short hold of
// the source clock before each SAV steers the frame start into a header
// group, after one header and after two in turn, and the first frame after
// each re-lock must be bit-exact from its row 0 on.
static void scenario_header_cut(Bench& b) {
    startup(b, 3);
    Channel& ch = b.channels[0];
    ch.late_counted = true;
    auto steering = std::make_shared<Steering>();
    steering->probe.connect(b.context.get(), 0);

    auto starts = std::make_shared<std::vector<EarlyStart>>();
    const std::pair<int, int> plan[] = {{15, 1}, {16, 2}, {17, 1}, {18, 2}};
    for (const auto& entry : plan) {
        EarlyStart start;
        start.lines = entry.first;
        start.kept = false;
        start.loss = true;
        start.name = format("frame start %d lines early on a non-kept frame", start.lines);
        starts->push_back(start);
        HeaderCut cut;
        cut.aim = entry.second;
        steering->cuts.push_back(cut);
        b.checks.group("ch0 " + start.name);
    }
    for (const std::string& group :
         {std::string("ch0 sequencer at the early frame starts"), std::string("ch0 source clock holds"),
          std::string("ch0 row 0 of port 0 after each re-lock"), std::string("ch0 latency from the SAV to start_ctrl"),
          std::string("ch0 ports start together"), std::string("ch0 loss and lock interrupts"),
          std::string("ch0 lines across the early frame starts"),
          std::string("ch1 undisturbed by the early frame starts on ch0")})
        b.checks.group(group);

    b.engine_watch = [&b, steering, starts]() { steer(b, steering, starts); };
    b.source_held = [&b, steering](int) {
        steering->cuts[steering->current].held_from = b.now;
        steering->holding = true;
    };

    b.action("clear the interrupts", [&b]() { b.queue_write(IRQ_STATUS, {0xFFFF}); });
    b.wait_spi("interrupts cleared");
    // A tile row read from a wrong row base shows in row 0 of the short
    // case's first source picture and not in the other two, so every re-lock
    // frame carries that picture.
    auto first_picture = [&b](int64_t n) {
        const std::vector<const std::vector<uint16_t>*>& frames = b.sources[0].frames;
        return frames[(n + 3) % frames.size()] == frames[0];
    };
    for (size_t i = 0; i < starts->size(); i++)
        early_start(b, starts, i, first_picture, [&b, steering, i](EarlyStart& start) {
            const Timing& t = b.timing;
            steering->cuts[i].frame = start.frame;
            steering->current = (int)i;
            b.hold_at[0] = start.frame * t.frame_words() + t.sav_offset() - HOLD_WORDS;
        });
    finish(b);

    b.action("checks across the cut header groups", [&b, steering, starts]() {
        for (size_t i = 0; i < starts->size(); i++) check_early_start(b, *starts, i);
        check_header_cuts(b, *steering, *starts);
        b.check_start_groups(0);
        b.check_lines_since(0, starts->front().skipped, "the early frame starts");
        b.check_undisturbed(1, 0, NEVER, "the early frame starts on ch0");
        set_aside_short_frames(b, *starts);
    });
}

static bool early_scenario(Bench& b, const std::string& name) {
    if (name == "early") {
        scenario_early_short(b);
        return true;
    }
    if (name == "header-cut") {
        scenario_header_cut(b);
        return true;
    }
    if (name != "full-early-30" && name != "full-early-44") return false;
    if (b.channels[0].sets[0].delay != 16) throw std::runtime_error(name + " needs D = 16 in the first set");
    if (name == "full-early-30") scenario_early(b, {{30, true}}, 2);
    else scenario_early(b, {{44, false}}, 2);
    return true;
}

int main(int argc, char** argv) {
    Bench b;
    Options& o = b.options;
    for (int i = 1; i < argc; i++) {
        std::string arg = argv[i];
        auto value = [&]() -> std::string {
            if (i + 1 >= argc) throw std::runtime_error("missing value for " + arg);
            return argv[++i];
        };
        if (arg == "--manifest") o.manifest = value();
        else if (arg == "--scenario") o.scenario = value();
        else if (arg == "--ppm-src0") o.ppm_src[0] = std::stod(value());
        else if (arg == "--ppm-src1") o.ppm_src[1] = std::stod(value());
        else if (arg == "--ppm-osc") o.ppm_osc = std::stod(value());
        else if (arg == "--coverage") o.coverage = value();
        else if (arg == "--verbose") o.verbose = true;
        else if (arg == "--frame-reads") o.frame_reads = 1;
        else if (arg == "--stop-ms") o.stop_ms = std::stod(value());
        else if (arg == "--dump-dir") o.dump_dir = value();
        else if (arg == "--program-delay-us") o.program_delay_us = std::stod(value());
        else if (arg == "--trace") o.trace = value();
        else if (arg == "--trace-from-ms") o.trace_from_ms = std::stod(value());
        else if (arg == "--trace-to-ms") o.trace_to_ms = std::stod(value());
        else if (arg == "--plant") o.plant = value();
        else if (arg[0] == '+') continue;
        else {
            fprintf(stderr, "unknown option %s\n", arg.c_str());
            return 2;
        }
    }
    b.checks.verbose = o.verbose;
    if (!o.plant.empty() && o.plant != "loss-time" && o.plant != "other-source" && o.plant != "commit-frame") {
        fprintf(stderr, "unknown planted fault %s\n", o.plant.c_str());
        return 2;
    }

    auto wall_start = std::chrono::steady_clock::now();
    try {
        b.load();
        b.build(argc, argv);
        printf("scenario %s, sources %+g and %+g ppm, oscillator %+g ppm, %dx%d source\n", o.scenario.c_str(),
               o.ppm_src[0], o.ppm_src[1], o.ppm_osc, b.timing.width, b.timing.height);

        if (o.scenario == "startup") {
            startup(b, 3);
            b.wait_frames(2);
            finish(b);
        } else if (o.scenario == "commit") scenario_commit(b);
        else if (crop_scenario(b, o.scenario)) {}
        else if (o.scenario == "framelen") scenario_framelen(b);
        else if (early_scenario(b, o.scenario)) {}
        else if (o.scenario == "drift") scenario_drift(b);
        else if (o.scenario == "loss") scenario_loss(b, 3);
        else if (o.scenario == "loss-kept") scenario_loss_kept(b);
        else if (o.scenario == "late-cut") scenario_late_cut(b);
        else if (o.scenario == "reset") scenario_reset(b);
        else if (o.scenario == "reset-cadence") scenario_reset_cadence(b);
        else if (o.scenario == "codes") scenario_codes(b);
        else if (o.scenario == "return") scenario_return(b);
        else if (o.scenario == "board") scenario_board(b);
        else if (o.scenario == "full") scenario_full(b);
        else if (o.scenario == "full-loss") scenario_loss(b, 2);
        else if (o.scenario == "full-commit") scenario_full_commit(b);
        else if (o.scenario == "relock" || o.scenario == "full-relock")
            scenario_relock(b, o.scenario == "relock" ? 3 : 2);
        else throw std::runtime_error("unknown scenario " + o.scenario);

        b.run();
    } catch (const std::exception& error) {
        b.checks.fail("harness", error.what());
    }

    b.check_run();
    b.check_recoveries();
    b.check_windows();
    b.check_reset_black();
    b.check_busy();
    b.check_final_status();
    b.check_late_readings();
    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    printf("simulated %.3f ms in %.1f s, %.3f ms a second, %ld SPI transfers\n", b.now * 1e-9, seconds,
           b.now * 1e-9 / seconds, b.spi.transfers);
#if VM_COVERAGE
    if (!o.coverage.empty()) b.context->coveragep()->write(o.coverage.c_str());
#endif
#if VM_TRACE
    if (b.tracer) b.tracer->close();
#endif
    if (b.top) b.top->final();
    int failed = b.checks.report();
    return failed ? 1 : 0;
}
