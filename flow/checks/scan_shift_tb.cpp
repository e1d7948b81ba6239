#include <cstdint>
#include <cstdio>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vscan_shift_top.h"
#include "verilated.h"

struct Chain {
    int index;
    int domain;
    int length;
    int polarity;
    std::vector<uint8_t> stream;
    long bits = 0;
    long compared = 0;
    long errors = 0;
    long matched = 0;
    long first = -1;
};

struct Stage {
    int chain;
    int position;
    int parity;
};

static Vscan_shift_top* top;
static std::vector<Chain> chains;
static std::vector<Stage> stages;
static long pulses[2];

static void settle() {
    top->eval();
}

static void pulse(int domain) {
    uint32_t scan_in = top->scan_in;
    for (Chain& chain : chains) {
        if (chain.domain == domain) {
            uint32_t bit = 1u << chain.index;
            scan_in = chain.stream[pulses[domain]] ? (scan_in | bit) : (scan_in & ~bit);
        }
    }
    top->scan_in = scan_in;
    settle();
    if (domain == 0) top->clk_fab = 1; else top->clk_host = 1;
    settle();
    if (domain == 0) top->clk_fab = 0; else top->clk_host = 0;
    settle();
    pulses[domain]++;
}

// every scan_out after every pulse of either clock, so that a stage on the
// wrong clock shows up as a bit that moves with the other domain
static void compare_outputs() {
    for (Chain& chain : chains) {
        long shifted = pulses[chain.domain];
        if (shifted < chain.length) continue;
        int expected = chain.stream[shifted - chain.length] ^ chain.polarity;
        int seen = (top->scan_out >> chain.index) & 1;
        chain.bits = shifted - chain.length + 1;
        chain.compared++;
        if (seen != expected) {
            if (chain.first < 0) chain.first = shifted;
            chain.errors++;
        } else {
            chain.matched++;
        }
    }
}

static void compare_state(const char* moment) {
    long errors = 0;
    long first = -1;
    for (size_t bit = 0; bit < stages.size(); bit++) {
        const Stage& stage = stages[bit];
        const Chain& chain = chains[stage.chain];
        long shifted = pulses[chain.domain];
        int expected = chain.stream[shifted - 1 - stage.position] ^ stage.parity;
        int seen = (top->state[bit >> 5] >> (bit & 31)) & 1;
        if (seen != expected) {
            if (first < 0) first = bit;
            errors++;
        }
    }
    printf("state %s compared %zu errors %ld first %ld\n", moment, stages.size(), errors, first);
}

int main(int argc, char** argv) {
    if (argc < 2) {
        fprintf(stderr, "usage: scan_shift_sim PLAN\n");
        return 2;
    }
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    std::ifstream plan(argv[1]);
    if (!plan) {
        fprintf(stderr, "cannot read %s\n", argv[1]);
        return 2;
    }

    uint64_t seed = 1;
    std::vector<int> slot(16, -1);
    std::string line;
    while (std::getline(plan, line)) {
        std::istringstream words(line);
        std::string kind;
        words >> kind;
        if (kind == "seed") {
            words >> seed;
        } else if (kind == "chain") {
            Chain chain;
            words >> chain.index >> chain.domain >> chain.length >> chain.polarity;
            slot[chain.index] = chains.size();
            chains.push_back(chain);
        } else if (kind == "flop") {
            Stage stage;
            int index;
            words >> index >> stage.position >> stage.parity;
            stage.chain = slot[index];
            stages.push_back(stage);
        }
    }
    if (chains.empty()) {
        fprintf(stderr, "no chains in the plan\n");
        return 2;
    }

    // each domain shifts twice its longest chain and 64 more
    long longest[2] = {0, 0};
    for (const Chain& chain : chains) {
        if (chain.length > longest[chain.domain]) longest[chain.domain] = chain.length;
    }
    long target[2] = {2 * longest[0] + 64, 2 * longest[1] + 64};
    std::mt19937_64 random(seed);
    for (Chain& chain : chains) {
        chain.stream.resize(target[chain.domain] + 1);
        for (auto& bit : chain.stream) bit = random() & 1;
    }

    auto model = std::make_unique<Vscan_shift_top>(context.get());
    top = model.get();
    top->clk_fab = 0;
    top->clk_host = 0;
    top->scan_en = 1;
    top->rst_fab_n = 1;
    top->rst_host_n = 1;
    top->scan_in = 0;
    settle();

    // the two clocks pulse in a random order and at random rates, never together
    bool loaded = false;
    while (pulses[0] < target[0] || pulses[1] < target[1]) {
        uint64_t draw = random();
        int order = draw & 1;
        for (int step = 0; step < 2; step++) {
            int domain = step ^ order;
            if (pulses[domain] < target[domain] && ((draw >> (2 + 2 * domain)) & 3) != 0) {
                pulse(domain);
                compare_outputs();
            }
        }
        if (!loaded && pulses[0] >= longest[0] && pulses[1] >= longest[1]) {
            compare_state("first");
            loaded = true;
        }
    }
    compare_state("last");

    printf("pulses clk_fab %ld\n", pulses[0]);
    printf("pulses clk_host %ld\n", pulses[1]);
    for (const Chain& chain : chains) {
        printf("shift %d bits %ld compared %ld errors %ld matched %ld first %ld\n", chain.index, chain.bits, chain.compared,
               chain.errors, chain.matched, chain.first);
    }
    top->final();
    return 0;
}
