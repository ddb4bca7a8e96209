// Replays a bench run's recorded inputs into the layout's netlist and writes a SAIF of one window
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <sstream>
#include <string>

#include "Vlayout.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(VerilatedContext& context, const std::string& name) {
    const std::string found = context.commandArgsPlusMatch(name.c_str());
    return found.empty() ? found : found.substr(name.size() + 2);
}

// Verilator counts the SAIF's times from zero, not from the moment it was opened, so DURATION and every T0
// take in the time before the window. Both are set to the window here; T1 and TC hold the window alone.
static bool rebase(const std::string& path, uint64_t window) {
    std::ifstream input(path);
    if (!input) return false;
    std::ostringstream output;
    std::string line;
    bool duration = false;
    while (std::getline(input, line)) {
        const size_t at = line.find("(DURATION ");
        const size_t t0 = line.find("(T0 ");
        const size_t t1 = line.find("(T1 ");
        if (at != std::string::npos) {
            line = line.substr(0, at) + "(DURATION " + std::to_string(window) + ")";
            duration = true;
        } else if (t0 != std::string::npos && t1 != std::string::npos) {
            const uint64_t high = std::stoull(line.substr(t1 + 4));
            if (high > window) return false;
            line = line.substr(0, t0) + "(T0 " + std::to_string(window - high) + ") " + line.substr(t1);
        }
        output << line << "\n";
    }
    input.close();
    std::ofstream(path) << output.str();
    return duration;
}

static std::string header_hex(const VlWide<6>& data) {
    std::string text;
    for (int nibble = 42; nibble >= 0; nibble--) {
        const int bit = nibble * 4;
        text += "0123456789abcdef"[(data[bit / 32] >> (bit % 32)) & 0xf];
    }
    return text;
}

int main(int argc, char** argv) {
    const auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    const auto top = std::make_unique<Vlayout>(context.get());

    const std::string stimulus_path = plusarg(*context, "power_stimulus");
    const std::string path = plusarg(*context, "power_saif");
    const std::string from_text = plusarg(*context, "power_from_ns");
    const std::string to_text = plusarg(*context, "power_to_ns");
    if (stimulus_path.empty() || path.empty() || from_text.empty() || to_text.empty()) {
        std::fprintf(stderr, "replay: give +power_stimulus=FILE +power_saif=FILE +power_from_ns=T +power_to_ns=T\n");
        return 2;
    }
    std::ifstream stimulus(stimulus_path);
    if (!stimulus) {
        std::fprintf(stderr, "replay: cannot read %s\n", stimulus_path.c_str());
        return 2;
    }
    const double per_ns = std::pow(10.0, -9 - context->timeprecision());
    const uint64_t from = std::llround(std::atof(from_text.c_str()) * per_ns);
    const uint64_t to = std::llround(std::atof(to_text.c_str()) * per_ns);

    VerilatedSaifC saif;
    bool opened = false;
    bool closed = false;
    uint64_t opened_at = 0;
    uint64_t closed_at = 0;
    uint64_t compared = 0;
    uint64_t differing = 0;
    std::string line;
    top->eval();
    while (std::getline(stimulus, line)) {
        std::istringstream fields(line);
        std::string kind;
        uint64_t time;
        fields >> kind >> time;
        if (!fields) {
            std::fprintf(stderr, "replay: unreadable line '%s'\n", line.c_str());
            return 2;
        }

        // The SAIF takes the values once per time step, after every change of that step
        if (time > context->time()) {
            if (opened) {
                saif.dump(context->time());
                if (context->time() >= to) {
                    saif.close();
                    closed = true;
                    closed_at = context->time();
                    break;
                }
            }
            context->time(time);
            if (!opened && time >= from) {
                top->trace(&saif, 99);
                saif.open(path.c_str());
                opened = true;
                opened_at = time;
            }
        }

        // Headers are compared before the inputs of the falling edge move anything
        if (kind == "O") {
            int valid;
            std::string data;
            fields >> valid >> data;
            compared++;
            if (valid != top->hdr_valid || (valid && data != header_hex(top->hdr_data))) {
                if (differing++ < 5) {
                    std::fprintf(stderr, "replay: at %.3f ns the header is %d %s, the bench saw %d %s\n",
                                 time / per_ns, top->hdr_valid, header_hex(top->hdr_data).c_str(), valid,
                                 data.c_str());
                }
            }
            continue;
        }

        int clk, rst_n, dec_valid, hdr_ready, ring_clk, ring_rst_n, ring_in_valid, ring_out_ready, scan_en,
            test_mode;
        std::string dec_data, ring_in_data, scan_in;
        fields >> clk >> rst_n >> dec_valid >> dec_data >> hdr_ready >> ring_clk >> ring_rst_n >> ring_in_valid
            >> ring_in_data >> ring_out_ready >> scan_en >> test_mode >> scan_in;
        if (!fields) {
            std::fprintf(stderr, "replay: unreadable line '%s'\n", line.c_str());
            return 2;
        }
        top->clk = clk;
        top->rst_n = rst_n;
        top->dec_valid = dec_valid;
        top->dec_data = std::stoull(dec_data, nullptr, 16);
        top->hdr_ready = hdr_ready;
        top->ring_clk = ring_clk;
        top->ring_rst_n = ring_rst_n;
        top->ring_in_valid = ring_in_valid;
        top->ring_in_data = std::stoull(ring_in_data, nullptr, 16);
        top->ring_out_ready = ring_out_ready;
        top->scan_en = scan_en;
        top->test_mode = test_mode;
        top->scan_in = std::stoul(scan_in, nullptr, 16);
        top->eval();
    }
    top->final();

    // A window that the recording never reached leaves no valid file, so it fails here.
    if (!closed) {
        std::fprintf(stderr, "replay: the recording ends at %.3f ns, before the window %s to %s ns closed\n",
                     context->time() / per_ns, from_text.c_str(), to_text.c_str());
        return 3;
    }
    if (!rebase(path, closed_at - opened_at)) {
        std::fprintf(stderr, "replay: %s could not be set to the window\n", path.c_str());
        return 4;
    }
    std::printf("REPLAY WINDOW %.3f %.3f ns, %llu header samples compared, %llu differ\n", opened_at / per_ns,
                closed_at / per_ns, static_cast<unsigned long long>(compared),
                static_cast<unsigned long long>(differing));
    return differing ? 5 : 0;
}
