// ============================================================================
// faults.cpp: stuck-at fault list, collapsing and structural classes
// ============================================================================

#include "faults.hpp"

#include <algorithm>
#include <numeric>
#include <unordered_map>

namespace atpg {

namespace {

const CellType& type_of(const Model& model, int cell)
{
    return model.netlist.types[model.netlist.cells[cell].type];
}

int gate_position(const CellType& type, int pin)
{
    static const std::vector<std::string> flop = {"D", "SCD", "SCE", "RESET_B", "CLK"};
    static const std::vector<std::string> clock_gate = {"CLK", "GATE", "SCE"};
    const std::string& name = type.inputs[pin];
    const std::vector<std::string>* order = nullptr;
    if (type.kind == CellKind::ScanFlop)
        order = &flop;
    else if (type.kind == CellKind::ClockGate)
        order = &clock_gate;
    else
        return pin;
    auto found = std::find(order->begin(), order->end(), name);
    return found == order->end() ? -1 : (int)(found - order->begin());
}

struct UnionFind {
    std::vector<int> parent;
    explicit UnionFind(int size) : parent(size) { std::iota(parent.begin(), parent.end(), 0); }
    int find(int x)
    {
        while (parent[x] != x)
            x = parent[x] = parent[parent[x]];
        return x;
    }
    void join(int a, int b)
    {
        a = find(a);
        b = find(b);
        if (a != b)
            parent[std::max(a, b)] = std::min(a, b);
    }
};

// Marks the whole fan-in of the nets on the stack, which are marked already
void close_fan_in(const Model& model, std::vector<uint8_t>& mark, std::vector<int>& stack)
{
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int g = model.driver[net];
        if (g < 0)
            continue;
        for (int input : model.gates[g].inputs)
            if (!mark[input]) {
                mark[input] = 1;
                stack.push_back(input);
            }
    }
}

}  // namespace

std::string pin_name(const Model& model, const Fault& fault)
{
    const CellType& type = type_of(model, fault.cell);
    return fault.pin == (int)type.inputs.size() ? type.output : type.inputs[fault.pin];
}

// ============================================================================
// Fault list and equivalence collapsing
// ============================================================================

FaultList build_faults(const Model& model)
{
    FaultList list;
    const Netlist& netlist = model.netlist;
    list.stem_faults.assign(model.net_count, {});
    std::unordered_map<long long, int> branch;
    auto branch_key = [](int gate, int position, int value) {
        return ((long long)gate * 8 + position) * 2 + value;
    };

    for (size_t c = 0; c < netlist.cells.size(); ++c) {
        const Cell& cell = netlist.cells[c];
        const CellType& type = netlist.types[cell.type];
        int inputs = (int)type.inputs.size();
        int gate = model.cell_gate[c];
        for (int pin = 0; pin <= inputs; ++pin)
            for (int value = 0; value < 2; ++value) {
                Fault fault;
                fault.cell = (int)c;
                fault.pin = pin;
                fault.value = (uint8_t)value;
                if (pin == inputs) {
                    fault.stem = true;
                    fault.net = cell.output_net;
                    bool clock = fault.net >= 0 && model.clock_net[fault.net];
                    fault.inject = clock ? 0 : (uint8_t)value;
                    if (fault.net >= 0)
                        list.stem_faults[fault.net].push_back((int)list.faults.size());
                } else {
                    fault.net = cell.input_nets[pin];
                    int position = gate_position(type, pin);
                    if (type.kind == CellKind::ScanFlop && model.cell_flop[c] < 0)
                        position = -1;
                    if (position >= 0 && gate >= 0) {
                        fault.gate = gate;
                        fault.position = position;
                        branch[branch_key(gate, position, value)] = (int)list.faults.size();
                    }
                    bool clock_pin = (type.kind == CellKind::ScanFlop && position == 4)
                                     || (type.kind == CellKind::ClockGate && position == 0)
                                     || (type.kind == CellKind::Comb && cell.output_net >= 0
                                         && model.clock_net[cell.output_net]);
                    fault.inject = (clock_pin && model.clock_net[fault.net]) ? 0 : (uint8_t)value;
                }
                list.faults.push_back(fault);
            }
    }

    UnionFind classes((int)list.faults.size());
    auto branch_fault = [&](int gate, int position, int value) {
        auto found = branch.find(branch_key(gate, position, value));
        return found == branch.end() ? -1 : found->second;
    };
    auto stem_fault = [&](int net, int value) {
        for (int f : list.stem_faults[net])
            if (list.faults[f].value == value)
                return f;
        return -1;
    };

    // A stem with one reader is its branch
    for (int net = 0; net < model.net_count; ++net) {
        if (model.fanout[net].size() != 1 || model.output_port_net[net] || model.memory_input_net[net])
            continue;
        auto [gate, position] = model.fanout[net][0];
        for (int value = 0; value < 2; ++value) {
            int stem = stem_fault(net, value);
            int reader = branch_fault(gate, position, value);
            if (stem >= 0 && reader >= 0)
                classes.join(stem, reader);
        }
    }

    // An input stuck at a value that fixes the output is that output fault
    for (size_t g = 0; g < model.gates.size(); ++g) {
        const Gate& gate = model.gates[g];
        const CellType& type = type_of(model, gate.cell);
        if (type.kind == CellKind::ClockGate) {
            int input = branch_fault((int)g, 0, 0), output = stem_fault(gate.output, 0);
            if (input >= 0 && output >= 0)
                classes.join(input, output);
            continue;
        }
        if (type.kind != CellKind::Comb)
            continue;
        int inputs = (int)gate.inputs.size();
        for (int i = 0; i < inputs; ++i)
            for (int value = 0; value < 2; ++value) {
                int seen = -1;
                bool constant = true;
                for (int row = 0; row < (1 << inputs) && constant; ++row) {
                    if (((row >> i) & 1) != value)
                        continue;
                    int out = (type.table >> row) & 1;
                    if (seen < 0)
                        seen = out;
                    else if (seen != out)
                        constant = false;
                }
                if (!constant || seen < 0)
                    continue;
                int input = branch_fault((int)g, i, value), output = stem_fault(gate.output, seen);
                if (input >= 0 && output >= 0)
                    classes.join(input, output);
            }
    }

    for (size_t f = 0; f < list.faults.size(); ++f) {
        list.faults[f].representative = classes.find((int)f);
        if (list.faults[f].representative == (int)f)
            list.representatives.push_back((int)f);
    }
    return list;
}

// ============================================================================
// Observability
// ============================================================================

Reach observability(const Model& model)
{
    Reach reach;
    auto sweep = [&](const std::vector<int>& points, std::vector<uint8_t>& mark) {
        mark.assign(model.net_count, 0);
        std::vector<int> stack;
        for (int net : points)
            if (!mark[net]) {
                mark[net] = 1;
                stack.push_back(net);
            }
        close_fan_in(model, mark, stack);
    };
    sweep(model.observe_capture, reach.capture);
    sweep(model.observe_memory, reach.memory);
    return reach;
}

bool fault_reaches(const Model& model, const Reach& reach, const Fault& fault, bool memory)
{
    int net;
    if (fault.gate >= 0)
        net = model.gates[fault.gate].output;
    else if (fault.stem && fault.net >= 0)
        net = fault.net;
    else
        return false;
    return reach.capture[net] || (memory && reach.memory[net]);
}

// ============================================================================
// Structural classes
// ============================================================================

ScanPath classify_structural(const Model& model, FaultList& list, const Reach& reach, int threads)
{
    auto& faults = list.faults;
    auto mark = [&](int f, FaultClass cls) {
        Fault& representative = faults[faults[f].representative];
        if (representative.cls == Open)
            representative.cls = cls;
    };

    // Tied by tie cells alone
    Stimulus nothing;
    nothing.state_one.assign(model.flop_cell.size(), 0);
    nothing.state_zero.assign(model.flop_cell.size(), 0);
    nothing.port_one.assign(model.netlist.ports.size(), 0);
    nothing.port_zero.assign(model.netlist.ports.size(), 0);
    Planes constant;
    constant.resize(model.net_count);
    for (int net = 0; net < model.net_count; ++net) {
        if (model.source[net] == Source::One)
            constant.one[net] = ~0ull;
        if (model.source[net] == Source::Zero)
            constant.zero[net] = ~0ull;
    }
    for (const Gate& gate : model.gates)
        evaluate(model.covers[gate.cover], gate.inputs.data(), constant.one.data(), constant.zero.data(),
                 constant.one[gate.output], constant.zero[gate.output]);
    for (size_t f = 0; f < faults.size(); ++f) {
        const Fault& fault = faults[f];
        if (fault.net < 0 || model.clock_net[fault.net])
            continue;
        if ((fault.value ? constant.one : constant.zero)[fault.net])
            mark((int)f, UT);
    }

    // Unused, with no path to an observation point or a memory input
    for (size_t f = 0; f < faults.size(); ++f)
        if (!fault_reaches(model, reach, faults[f], true))
            mark((int)f, UU);

    // Scan path, traced from each flop's SCD back to the previous flop's Q
    // or the scan_in port
    ScanPath path;
    path.inversion.assign(model.flop_cell.size(), 0);
    const Netlist& netlist = model.netlist;
    auto port_net = [&](const std::string& name) {
        for (const auto& port : netlist.ports)
            if (port.name == name)
                return port.net;
        return -1;
    };
    auto mark_stem = [&](int net) {
        for (int f : list.stem_faults[net])
            mark(f, DI);
    };

    // Pin faults of every cell, for marking by (cell, pin)
    std::vector<int> first_fault(netlist.cells.size(), -1);
    for (size_t f = 0; f < faults.size(); ++f)
        if (first_fault[faults[f].cell] < 0)
            first_fault[faults[f].cell] = (int)f;
    auto mark_pin = [&](int cell, int pin) {
        for (int f = first_fault[cell]; f < (int)faults.size() && faults[f].cell == cell; ++f)
            if (faults[f].pin == pin)
                mark(f, DI);
    };
    auto type_pin = [&](int cell, const char* name) {
        const CellType& type = netlist.types[netlist.cells[cell].type];
        return (int)(std::find(type.inputs.begin(), type.inputs.end(), name) - type.inputs.begin());
    };

    // Shift frame with every flop unknown
    Stimulus unknown = nothing;
    Planes shift;
    simulate_good(model, FrameShift, unknown, shift);

    // A cell passes scan data when the shift frame fixes its other inputs
    // so that the output follows the traced one (the test_mode AND in
    // front of each scan_out pad)
    auto passing_input = [&](const Gate& gate, int& inverted) {
        int inputs = (int)gate.inputs.size();
        for (int i = 0; i < inputs; ++i) {
            int fixed = 0, value = 0;
            for (int j = 0; j < inputs; ++j) {
                if (j == i)
                    continue;
                int net = gate.inputs[j];
                if (!((shift.one[net] | shift.zero[net]) & 1))
                    break;
                fixed |= 1 << j;
                value |= (int)(shift.one[net] & 1) << j;
            }
            if (fixed != ((1 << inputs) - 1) - (1 << i))
                continue;
            const CellType& type = type_of(model, gate.cell);
            int low = (type.table >> value) & 1;
            int high = (type.table >> (value | (1 << i))) & 1;
            if (low != high) {
                inverted = low;
                return i;
            }
        }
        return -1;
    };
    std::vector<uint8_t> serial(model.net_count, 0);
    auto trace = [&](int start, int target, const std::string& what, int& parity) {
        std::vector<std::pair<int, int>> cells;
        std::vector<int> nets;
        parity = 0;
        int net = start;
        for (int step = 0; step < 256; ++step) {
            nets.push_back(net);
            if (net == target) {
                for (auto [cell, input] : cells) {
                    mark_pin(cell, input);
                    mark_pin(cell, (int)type_of(model, cell).inputs.size());
                }
                for (int on_path : nets)
                    serial[on_path] = 1;
                return true;
            }
            int g = model.driver[net];
            if (g < 0)
                break;
            const Gate& gate = model.gates[g];
            if (type_of(model, gate.cell).kind != CellKind::Comb)
                break;
            int inverted = 0;
            int input = passing_input(gate, inverted);
            if (input < 0)
                break;
            parity ^= inverted;
            cells.emplace_back(gate.cell, input);
            net = gate.inputs[input];
        }
        path.problems.push_back(what + " does not trace back to its source through cells that pass in shift");
        return false;
    };

    for (const auto& chain : netlist.chains) {
        int previous_net = port_net(chain.scan_in);
        for (size_t i = 0; i < chain.cells.size(); ++i) {
            int cell = chain.cells[i];
            int flop = model.cell_flop[cell];
            int scd = netlist.cells[cell].input_nets[type_pin(cell, "SCD")];
            int segment = 0;
            bool found = previous_net >= 0 && trace(scd, previous_net, netlist.cells[cell].instance + "/SCD", segment);
            if (found) {
                mark_pin(cell, type_pin(cell, "SCD"));
                if (i > 0)
                    mark_stem(previous_net);
            }
            path.inversion[flop] = (uint8_t)segment;
            previous_net = netlist.cells[cell].output_net;
        }
        int out = port_net(chain.scan_out);
        int segment = 0;
        if (out >= 0 && previous_net >= 0 && trace(out, previous_net, "port " + chain.scan_out, segment))
            mark_stem(previous_net);
    }

    // A fault that surely stops a chain flop's clock, pulls its SCE or
    // RESET_B low or fixes a scan path net breaks the chain test
    std::vector<uint8_t> control(model.net_count, 0);
    {
        std::vector<int> stack;
        for (int net = 0; net < model.net_count; ++net)
            if (serial[net] && !control[net]) {
                control[net] = 1;
                stack.push_back(net);
            }
        for (int net : model.flop_next) {
            const Gate& gate = model.gates[model.driver[net]];
            for (int position = 2; position <= 4; ++position)
                if (!control[gate.inputs[position]]) {
                    control[gate.inputs[position]] = 1;
                    stack.push_back(gate.inputs[position]);
                }
        }
        close_fan_in(model, control, stack);
    }
    std::vector<int> candidates;
    for (int f : list.representatives) {
        const Fault& fault = faults[f];
        if (fault.cls != Open || fault.net < 0)
            continue;
        int net = fault.gate >= 0 ? model.gates[fault.gate].output : fault.net;
        bool flop_pin = fault.gate >= 0 && model.next_net[net] && fault.position >= 2 && fault.position <= 4;
        if (flop_pin || control[net])
            candidates.push_back(f);
    }
    std::vector<FaultSimulator> simulators;
    for (int t = 0; t < std::max(1, threads); ++t)
        simulators.emplace_back(model);
    // Where the stitching reused the functional path, D and SCD are one
    // net and a flop's SCE stuck at 0 changes nothing in shift
    auto seen_at = [&](const Gate& next, int position) {
        return position != 2 || next.inputs[0] != next.inputs[1];
    };
    std::vector<uint8_t> breaks(candidates.size(), 0);
    parallel_for((int)candidates.size(), threads, [&](int i, int thread) {
        const Fault& fault = faults[candidates[i]];
        if (fault.gate >= 0 && model.next_net[model.gates[fault.gate].output] && fault.position >= 2) {
            const Gate& next = model.gates[fault.gate];
            int net = next.inputs[fault.position];
            if ((shift.one[net] & 1) && !fault.inject && seen_at(next, fault.position))
                breaks[i] = 1;
            return;
        }
        bool hit = false;
        simulators[thread].propagate(fault, shift, [&](int net, uint64_t one, uint64_t zero) {
            if (hit)
                return;

            // The flush moves both values along the scan path, so a value
            // fixed there is seen
            if (serial[net] && ((one | zero) & 1)) {
                hit = true;
                return;
            }
            if (!(zero & 1) || !(shift.one[net] & 1))
                return;
            for (auto [g, position] : model.fanout[net])
                if (position >= 2 && position <= 4 && model.next_net[model.gates[g].output]
                    && seen_at(model.gates[g], position))
                    hit = true;
        });
        breaks[i] = hit;
    });
    for (size_t i = 0; i < candidates.size(); ++i)
        if (breaks[i])
            mark(candidates[i], DI);

    // A register clock gate's SCE stuck at 0 is seen when the chain test
    // holds its GATE low while a flop behind it has to change. Lane m holds
    // the state m - 3 shifts before the end of the flush load, and bits
    // from before the flush or from the next pattern are X.
    std::vector<std::vector<int>> chain_flops(netlist.chains.size());
    for (size_t flop = 0; flop < model.flop_cell.size(); ++flop)
        chain_flops[model.flop_chain[flop]].push_back((int)flop);
    std::vector<std::vector<int8_t>> state(5, std::vector<int8_t>(model.flop_cell.size(), -1));
    for (const auto& flops : chain_flops) {
        std::vector<int> order(flops.size());
        for (int flop : flops)
            order[model.flop_position[flop]] = flop;
        for (size_t i = 0; i < order.size(); ++i)
            state[3][order[i]] = (i % 4) >= 2;
        for (int m = 2; m >= 0; --m)
            for (size_t i = 0; i + 1 < order.size(); ++i)
                if (state[m + 1][order[i + 1]] >= 0)
                    state[m][order[i]] = state[m + 1][order[i + 1]] ^ path.inversion[order[i + 1]];
        for (size_t i = 1; i < order.size(); ++i)
            state[4][order[i]] = state[3][order[i - 1]] ^ path.inversion[order[i]];
    }
    Stimulus flush = nothing;
    for (size_t flop = 0; flop < model.flop_cell.size(); ++flop)
        for (int m = 0; m < 4; ++m)
            if (state[m][flop] >= 0)
                (state[m][flop] ? flush.state_one : flush.state_zero)[flop] |= 1ull << m;
    Planes phases;
    simulate_good(model, FrameShift, flush, phases);
    auto changes = [&](int flop, int phase) {
        int now = state[phase][flop], next = state[phase + 1][flop];
        return now >= 0 && next >= 0 && now != next;
    };
    for (size_t g = 0; g < model.gates.size(); ++g) {
        const Gate& gate = model.gates[g];
        if (type_of(model, gate.cell).kind != CellKind::ClockGate)
            continue;
        int sce_fault = -1;
        for (int f = first_fault[gate.cell]; f < (int)faults.size() && faults[f].cell == gate.cell; ++f)
            if (faults[f].gate == (int)g && faults[f].position == 2 && faults[f].value == 0)
                sce_fault = f;
        if (sce_fault < 0 || faults[faults[sce_fault].representative].cls != Open)
            continue;
        uint64_t closed = phases.zero[gate.inputs[1]] & phases.one[gate.inputs[0]] & 0xF;
        if (!closed)
            continue;

        // Chain flops clocked through this gate
        bool seen = false;
        std::vector<int> stack = {gate.output};
        std::vector<uint8_t> visited;
        while (!stack.empty() && !seen) {
            int net = stack.back();
            stack.pop_back();
            for (auto [reader, position] : model.fanout[net]) {
                const Gate& next = model.gates[reader];
                if (model.next_net[next.output]) {
                    if (position != 4)
                        continue;
                    int flop = model.cell_flop[next.cell];
                    for (int phase = 0; phase < 4; ++phase)
                        if (((closed >> phase) & 1) && changes(flop, phase))
                            seen = true;
                } else if (model.clock_net[next.output] && type_of(model, next.cell).kind == CellKind::Comb) {
                    stack.push_back(next.output);
                }
            }
        }
        if (seen)
            mark(sce_fault, DI);
    }
    return path;
}

}  // namespace atpg
