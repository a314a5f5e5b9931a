// ============================================================================
// simulate.cpp: three-valued bit-parallel good and faulty simulation
// ============================================================================

#include "simulate.hpp"

#include <atomic>
#include <thread>

namespace atpg {

const char* class_name(FaultClass c)
{
    switch (c) {
    case Open: return "ND";
    case DT: return "DT";
    case DI: return "DI";
    case UT: return "UT";
    case UU: return "UU";
    case URC: return "URC";
    case UB: return "UB";
    case UC: return "UC";
    case AB: return "AB";
    case ND: return "ND";
    }
    return "ND";
}

// ----------------------------------------------------------------------------
// Good machine
// ----------------------------------------------------------------------------

void simulate_good(const Model& model, Frame frame, const Stimulus& stimulus, Planes& good)
{
    good.resize(model.net_count);
    const auto& ports = model.frame_port[frame];
    for (int net = 0; net < model.net_count; ++net) {
        switch (model.source[net]) {
        case Source::Port: {
            int port = model.source_index[net];
            int value = ports[port];
            if (value == 1)
                good.one[net] = ~0ull;
            else if (value == 0)
                good.zero[net] = ~0ull;
            else if (value == PortFree) {
                good.one[net] = stimulus.port_one[port];
                good.zero[net] = stimulus.port_zero[port];
            }
            break;
        }
        case Source::State:
            good.one[net] = stimulus.state_one[model.source_index[net]];
            good.zero[net] = stimulus.state_zero[model.source_index[net]];
            break;
        case Source::One:
            good.one[net] = ~0ull;
            break;
        case Source::Zero:
            good.zero[net] = ~0ull;
            break;
        default:
            break;
        }
    }
    for (const Gate& gate : model.gates)
        evaluate(model.covers[gate.cover], gate.inputs.data(), good.one.data(), good.zero.data(),
                 good.one[gate.output], good.zero[gate.output]);
}

// ----------------------------------------------------------------------------
// Faulty machine, event driven over the fault's fanout
// ----------------------------------------------------------------------------

FaultSimulator::FaultSimulator(const Model& model)
    : model_(model),
      one_(model.net_count),
      zero_(model.net_count),
      stamp_(model.net_count, 0),
      queued_(model.gates.size(), 0),
      bucket_(model.max_level + 2)
{
}

uint64_t FaultSimulator::detect(const Fault& fault, const Planes& good, uint64_t lanes, bool ports)
{
    uint64_t detected = 0;
    run(fault, good, nullptr, lanes, &detected, ports);
    return detected;
}

void FaultSimulator::propagate(const Fault& fault, const Planes& good,
                               const std::function<void(int, uint64_t, uint64_t)>& visit)
{
    run(fault, good, &visit, ~0ull, nullptr, false);
}

void FaultSimulator::run(const Fault& fault, const Planes& good,
                         const std::function<void(int, uint64_t, uint64_t)>* visit, uint64_t lanes,
                         uint64_t* detected, bool ports)
{
    if (++epoch_ == 0) {
        std::fill(stamp_.begin(), stamp_.end(), 0);
        std::fill(queued_.begin(), queued_.end(), 0);
        epoch_ = 1;
    }
    const unsigned epoch = epoch_;
    const uint64_t* good_one = good.one.data();
    const uint64_t* good_zero = good.zero.data();
    int lowest = model_.max_level + 1, highest = 0;

    auto set_net = [&](int net, uint64_t one, uint64_t zero) {
        if (one == good_one[net] && zero == good_zero[net])
            return;
        one_[net] = one;
        zero_[net] = zero;
        stamp_[net] = epoch;
        if (visit)
            (*visit)(net, one, zero);
        if (detected && ((ports && model_.output_port_net[net]) || model_.next_net[net]))
            *detected |= ((good_one[net] & zero) | (good_zero[net] & one)) & lanes;
        for (auto [g, position] : model_.fanout[net]) {
            if (queued_[g] == epoch)
                continue;
            queued_[g] = epoch;
            int level = model_.gates[g].level;
            bucket_[level].push_back(g);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
    };

    // Gate inputs read the faulty value where one is stamped
    uint64_t in_one[8], in_zero[8];
    int index[8] = {0, 1, 2, 3, 4, 5, 6, 7};
    auto evaluate_faulty = [&](const Gate& gate, int forced_position, uint64_t& out_one, uint64_t& out_zero) {
        for (size_t i = 0; i < gate.inputs.size(); ++i) {
            int net = gate.inputs[i];
            if ((int)i == forced_position) {
                in_one[i] = fault.inject ? ~0ull : 0;
                in_zero[i] = fault.inject ? 0 : ~0ull;
            } else if (stamp_[net] == epoch) {
                in_one[i] = one_[net];
                in_zero[i] = zero_[net];
            } else {
                in_one[i] = good_one[net];
                in_zero[i] = good_zero[net];
            }
        }
        evaluate(model_.covers[gate.cover], index, in_one, in_zero, out_one, out_zero);
    };

    if (fault.gate < 0) {
        if (!fault.stem || fault.net < 0)
            return;
        set_net(fault.net, fault.inject ? ~0ull : 0, fault.inject ? 0 : ~0ull);
    } else {
        const Gate& gate = model_.gates[fault.gate];
        uint64_t one, zero;
        evaluate_faulty(gate, fault.position, one, zero);
        set_net(gate.output, one, zero);
    }

    for (int level = lowest; level <= highest; ++level) {
        auto& list = bucket_[level];
        for (size_t i = 0; i < list.size(); ++i) {
            const Gate& gate = model_.gates[list[i]];
            uint64_t one, zero;
            int forced = list[i] == fault.gate ? fault.position : -1;
            evaluate_faulty(gate, forced, one, zero);
            set_net(gate.output, one, zero);
        }
        list.clear();
    }
}

// ----------------------------------------------------------------------------
// Threads
// ----------------------------------------------------------------------------

void parallel_for(int items, int threads, const std::function<void(int, int)>& work)
{
    if (threads <= 1 || items < 2) {
        for (int i = 0; i < items; ++i)
            work(i, 0);
        return;
    }
    std::atomic<int> next(0);
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; ++t)
        pool.emplace_back([&, t] {
            for (int i = next++; i < items; i = next++)
                work(i, t);
        });
    for (auto& thread : pool)
        thread.join();
}

}  // namespace atpg
