// ============================================================================
// simulate.hpp: three-valued bit-parallel good and faulty simulation
// ============================================================================

#pragma once

#include "model.hpp"

#include <functional>

namespace atpg {

// Two bit planes per net, one for surely 1 and one for surely 0 (X in neither)
struct Planes {
    std::vector<uint64_t> one;
    std::vector<uint64_t> zero;

    void resize(int nets)
    {
        one.assign(nets, 0);
        zero.assign(nets, 0);
    }
};

enum FaultClass : uint8_t { Open, DT, DI, UT, UU, URC, UB, UC, AB, ND };
const char* class_name(FaultClass c);

struct Fault {
    int cell = -1;
    int pin = 0;              // input position in the cell type, or the input count for the output
    uint8_t value = 0;
    uint8_t inject = 0;       // value seen by the frame (a stuck clock pin stops the pulse)
    int net = -1;
    bool stem = false;        // on a cell output, seen by every reader of the net
    int gate = -1;            // gate reading the pin of a branch fault
    int position = -1;
    int representative = -1;
    FaultClass cls = Open;
    int pattern = -1;
};

inline void evaluate(const Cover& cover, const int* inputs, const uint64_t* one, const uint64_t* zero,
                     uint64_t& out_one, uint64_t& out_zero)
{
    uint64_t on = 0, off = 0;
    for (const Cube& cube : cover.on) {
        uint64_t term = ~0ull;
        for (int i = 0, mask = cube.mask; mask; ++i, mask >>= 1)
            if (mask & 1)
                term &= ((cube.value >> i) & 1) ? one[inputs[i]] : zero[inputs[i]];
        on |= term;
    }
    for (const Cube& cube : cover.off) {
        uint64_t term = ~0ull;
        for (int i = 0, mask = cube.mask; mask; ++i, mask >>= 1)
            if (mask & 1)
                term &= ((cube.value >> i) & 1) ? one[inputs[i]] : zero[inputs[i]];
        off |= term;
    }
    out_one = on;
    out_zero = off;
}

// Source values of up to 64 patterns. A state or port value is given as
// two planes, and a net of an unknown source stays X.
struct Stimulus {
    std::vector<uint64_t> state_one, state_zero;     // per chain flop
    std::vector<uint64_t> port_one, port_zero;       // per port, used where the frame leaves it free
};

void simulate_good(const Model& model, Frame frame, const Stimulus& stimulus, Planes& good);

class FaultSimulator {
public:
    explicit FaultSimulator(const Model& model);

    // Detected lanes at the next states, and at the output ports if asked
    uint64_t detect(const Fault& fault, const Planes& good, uint64_t lanes, bool ports);

    // Visits (net, faulty one, faulty zero) of every net the fault
    // changes, in level order
    void propagate(const Fault& fault, const Planes& good,
                   const std::function<void(int, uint64_t, uint64_t)>& visit);

private:
    void run(const Fault& fault, const Planes& good, const std::function<void(int, uint64_t, uint64_t)>* visit,
             uint64_t lanes, uint64_t* detected, bool ports);

    const Model& model_;
    std::vector<uint64_t> one_, zero_;
    std::vector<unsigned> stamp_;
    std::vector<unsigned> queued_;
    unsigned epoch_ = 0;
    std::vector<std::vector<int>> bucket_;
};

// Run work(item, thread) for every item on a fixed number of threads
void parallel_for(int items, int threads, const std::function<void(int, int)>& work);

}  // namespace atpg
