// ============================================================================
// generate.cpp: SAT-based test generation for one fault
// ============================================================================

#include "generate.hpp"

#include <cadical.hpp>

#include <algorithm>

namespace atpg {

namespace {

constexpr int True = 1;
constexpr int False = -1;

bool relaxed_memory(Frame frame)
{
    return frame == FrameMemory || frame == FrameAll;
}

}  // namespace

Generator::Generator(const Model& model, const Reach& reach)
    : model_(model),
      reach_(reach),
      in_good_(model.net_count, 0),
      in_faulty_(model.net_count, 0),
      queued_(model.gates.size(), 0),
      bucket_(model.max_level + 2),
      good_lit_(model.net_count),
      bad_lit_(model.net_count),
      sim_one_(model.net_count),
      sim_zero_(model.net_count),
      bad_one_(model.net_count),
      bad_zero_(model.net_count)
{
}

const Cover& Generator::cover(uint64_t table, int inputs)
{
    auto key = std::make_pair(table, inputs);
    auto found = covers_.find(key);
    if (found != covers_.end())
        return found->second;
    return covers_.emplace(key, prime_cover(table, inputs)).first->second;
}

void Generator::clause(std::initializer_list<int> literals)
{
    clause(std::vector<int>(literals));
}

// Literals fixed by the constant variable are folded away
void Generator::clause(const std::vector<int>& literals)
{
    for (int literal : literals)
        if (literal == True)
            return;
    size_t start = clauses_.size();
    for (int literal : literals)
        if (literal != False)
            clauses_.push_back(literal);
    if (start == clauses_.size() && !literals.empty()) {
        // Every literal is false, so the clause stays as an explicit conflict
        clauses_.push_back(False);
    }
    clauses_.push_back(0);
    ++clause_count_;
}

// ----------------------------------------------------------------------------
// Cone of a fault
// ----------------------------------------------------------------------------

bool Generator::build(const Fault& fault, Frame frame)
{
    if (++epoch_ == 0) {
        std::fill(in_good_.begin(), in_good_.end(), 0);
        std::fill(in_faulty_.begin(), in_faulty_.end(), 0);
        std::fill(queued_.begin(), queued_.end(), 0);
        epoch_ = 1;
    }
    faulty_gates_.clear();
    good_gates_.clear();
    observed_.clear();
    sources_.clear();
    const bool memory = relaxed_memory(frame);
    auto observable = [&](int net) { return reach_.capture[net] || (memory && reach_.memory[net]); };
    auto observed = [&](int net) {
        return model_.output_port_net[net] || model_.next_net[net] || (memory && model_.memory_input_net[net]);
    };

    int lowest = model_.max_level + 1, highest = 0;
    auto enter = [&](int net) {
        in_faulty_[net] = epoch_;
        if (observed(net))
            observed_.push_back(net);
        for (auto [g, position] : model_.fanout[net]) {
            if (queued_[g] == epoch_ || !observable(model_.gates[g].output))
                continue;
            queued_[g] = epoch_;
            int level = model_.gates[g].level;
            bucket_[level].push_back(g);
            lowest = std::min(lowest, level);
            highest = std::max(highest, level);
        }
    };

    if (fault.gate >= 0) {
        int out = model_.gates[fault.gate].output;
        if (!observable(out))
            return false;
        queued_[fault.gate] = epoch_;
        faulty_gates_.push_back(fault.gate);
        enter(out);
    } else {
        if (!fault.stem || fault.net < 0)
            return false;
        enter(fault.net);
    }
    for (int level = lowest; level <= highest; ++level) {
        for (int g : bucket_[level]) {
            faulty_gates_.push_back(g);
            enter(model_.gates[g].output);
        }
        bucket_[level].clear();
    }
    if (observed_.empty())
        return false;
    std::sort(faulty_gates_.begin(), faulty_gates_.end());

    // Good machine over the fan-in of every observed point
    std::vector<int> stack;
    auto need = [&](int net) {
        if (in_good_[net] != epoch_) {
            in_good_[net] = epoch_;
            stack.push_back(net);
        }
    };
    for (int net : observed_)
        need(net);
    if (fault.gate < 0)
        need(fault.net);
    else
        for (int input : model_.gates[fault.gate].inputs)
            need(input);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int g = model_.driver[net];
        if (g < 0) {
            sources_.push_back(net);
            continue;
        }
        good_gates_.push_back(g);
        for (int input : model_.gates[g].inputs)
            need(input);
    }
    std::sort(good_gates_.begin(), good_gates_.end());
    std::sort(sources_.begin(), sources_.end());
    return true;
}

// ----------------------------------------------------------------------------
// Encoding
// ----------------------------------------------------------------------------

Generator::Lit3 Generator::source_literal(int net, Frame frame)
{
    switch (model_.source[net]) {
    case Source::Port: {
        int value = model_.frame_port[frame][model_.source_index[net]];
        if (value == 1)
            return {True, False};
        if (value == 0)
            return {False, True};
        if (value == PortFree) {
            int v = new_var();
            return {v, -v};
        }
        return {False, False};
    }
    case Source::State: {
        int v = new_var();
        return {v, -v};
    }
    case Source::One:
        return {True, False};
    case Source::Zero:
        return {False, True};
    default:
        if (relaxed_memory(frame)) {
            int v = new_var();
            return {v, -v};
        }
        return {False, False};
    }
}

// Binary inputs give one variable per net. An input that may be X gives
// two (surely 1, surely 0), so a test found here holds for every value
// of the unknown sources, as three-valued simulation judges it.
Generator::Lit3 Generator::encode(uint64_t table, int inputs, const Lit3* values)
{
    Lit3 rest[8];
    int position[8];
    int kept = 0;
    int fixed_value = 0;
    for (int i = 0; i < inputs; ++i) {
        const Lit3& value = values[i];
        if (value.one == True)
            fixed_value |= 1 << i;
        else if (value.zero != True) {
            position[kept] = i;
            rest[kept++] = value;
        }
    }
    uint64_t reduced = 0;
    for (int row = 0; row < (1 << kept); ++row) {
        int full = fixed_value;
        for (int j = 0; j < kept; ++j)
            if ((row >> j) & 1)
                full |= 1 << position[j];
        if ((table >> full) & 1)
            reduced |= 1ull << row;
    }
    const Cover& primes = cover(reduced, kept);

    bool binary = true;
    int unknown_mask = 0;
    for (int j = 0; j < kept; ++j) {
        if (rest[j].one == False && rest[j].zero == False)
            unknown_mask |= 1 << j;
        else if (rest[j].one != -rest[j].zero)
            binary = false;
    }
    auto literal = [&](const Cube& cube, int j) {
        return ((cube.value >> j) & 1) ? rest[j].one : rest[j].zero;
    };

    for (const Cube& cube : primes.on)
        if (cube.mask == 0)
            return {True, False};
    for (const Cube& cube : primes.off)
        if (cube.mask == 0)
            return {False, True};

    if (binary && unknown_mask == 0) {
        // A function of one input is that input
        if (primes.on.size() == 1 && primes.off.size() == 1 && __builtin_popcount(primes.on[0].mask) == 1
            && primes.on[0].mask == primes.off[0].mask) {
            int j = __builtin_ctz(primes.on[0].mask);
            return ((primes.on[0].value >> j) & 1) ? rest[j] : Lit3{rest[j].zero, rest[j].one};
        }
        int out = new_var();
        std::vector<int> literals;
        for (int polarity = 1; polarity >= 0; --polarity)
            for (const Cube& cube : polarity ? primes.on : primes.off) {
                literals.clear();
                for (int j = 0; j < kept; ++j)
                    if ((cube.mask >> j) & 1)
                        literals.push_back(-literal(cube, j));
                literals.push_back(polarity ? out : -out);
                clause(literals);
            }
        return {out, -out};
    }

    Lit3 result{False, False};
    std::vector<int> literals, choices;
    for (int polarity = 1; polarity >= 0; --polarity) {
        const auto& list = polarity ? primes.on : primes.off;
        std::vector<const Cube*> live;
        for (const Cube& cube : list)
            if (!(cube.mask & unknown_mask))
                live.push_back(&cube);
        if (live.empty())
            continue;
        int out = new_var();
        choices.clear();
        choices.push_back(-out);
        for (const Cube* cube : live) {
            literals.clear();
            for (int j = 0; j < kept; ++j)
                if ((cube->mask >> j) & 1)
                    literals.push_back(-literal(*cube, j));
            literals.push_back(out);
            clause(literals);
            if (__builtin_popcount(cube->mask) == 1) {
                choices.push_back(literal(*cube, __builtin_ctz(cube->mask)));
                continue;
            }
            int term = new_var();
            for (int j = 0; j < kept; ++j)
                if ((cube->mask >> j) & 1)
                    clause({-term, literal(*cube, j)});
            choices.push_back(term);
        }
        clause(choices);
        (polarity ? result.one : result.zero) = out;
    }
    return result;
}

// ----------------------------------------------------------------------------
// Solving
// ----------------------------------------------------------------------------

bool Generator::encode_fault(const Fault& fault, Frame frame)
{
    if (!build(fault, frame))
        return false;

    variables_ = 0;
    new_var();
    clauses_.assign({True, 0});
    clause_count_ = 1;

    for (int net : sources_)
        good_lit_[net] = source_literal(net, frame);
    Lit3 values[8];
    for (int g : good_gates_) {
        const Gate& gate = model_.gates[g];
        for (size_t i = 0; i < gate.inputs.size(); ++i)
            values[i] = good_lit_[gate.inputs[i]];
        good_lit_[gate.output] = encode(gate.table, (int)gate.inputs.size(), values);
    }

    const Lit3 stuck = fault.inject ? Lit3{True, False} : Lit3{False, True};
    if (fault.gate < 0)
        bad_lit_[fault.net] = stuck;
    for (int g : faulty_gates_) {
        const Gate& gate = model_.gates[g];
        for (size_t i = 0; i < gate.inputs.size(); ++i) {
            int net = gate.inputs[i];
            values[i] = in_faulty_[net] == epoch_ ? bad_lit_[net] : good_lit_[net];
        }
        if (g == fault.gate)
            values[fault.position] = stuck;

        // Where the fault has not changed any input, the faulty gate is the
        // good one. Without this the solver has to prove a copy of the cone
        // equal to itself (a stuck-at on a held pin's tree).
        bool same = true;
        for (size_t i = 0; i < gate.inputs.size() && same; ++i) {
            const Lit3& good = good_lit_[gate.inputs[i]];
            same = values[i].one == good.one && values[i].zero == good.zero;
        }
        bad_lit_[gate.output] = same ? good_lit_[gate.output]
                                     : encode(gate.table, (int)gate.inputs.size(), values);
    }

    std::vector<int> detect;
    for (int net : observed_) {
        const Lit3& good = good_lit_[net];
        const Lit3& bad = bad_lit_[net];
        int pairs[2][2] = {{good.one, bad.zero}, {good.zero, bad.one}};
        for (auto& pair : pairs) {
            if (pair[0] == False || pair[1] == False || pair[0] == -pair[1])
                continue;
            int difference = new_var();
            clause({-difference, pair[0]});
            clause({-difference, pair[1]});
            detect.push_back(difference);
        }
    }
    if (detect.empty())
        return false;
    clause(detect);
    return true;
}

Answer Generator::generate(const Fault& fault, Frame frame, int conflict_limit, const std::vector<int8_t>* care,
                           std::vector<Bit>* cube)
{
    if (!encode_fault(fault, frame))
        return Answer::NoTest;

    CaDiCaL::Solver solver;
    for (int literal : clauses_)
        solver.add(literal);
    if (conflict_limit > 0)
        solver.limit("conflicts", conflict_limit);
    if (care)
        for (int net : sources_) {
            int8_t value = (*care)[net];
            if (value >= 0 && good_lit_[net].one != False && good_lit_[net].one != True)
                solver.assume(value ? good_lit_[net].one : -good_lit_[net].one);
        }
    ++solver_calls;
    int answer = solver.solve();
    if (answer == 20)
        return Answer::NoTest;
    if (answer != 10)
        return Answer::Aborted;
    if (!cube)
        return Answer::Test;

    // Bits the pattern does not fix yet, then lifted to the ones needed
    cube->clear();
    for (int net : sources_) {
        if (care && (*care)[net] >= 0)
            continue;
        bool decision = model_.source[net] == Source::State
                        || (model_.source[net] == Source::Port
                            && model_.frame_port[frame][model_.source_index[net]] == PortFree);
        if (!decision)
            continue;
        cube->push_back({net, (uint8_t)(solver.val(good_lit_[net].one) > 0)});
    }
    if (!(simulate_cone(fault, frame, care, *cube, nullptr) & 1)) {
        ++lift_rejects;
        return Answer::Aborted;
    }
    lift(fault, frame, care, *cube);
    return Answer::Test;
}

bool Generator::write_cnf(const Fault& fault, Frame frame, std::ostream& out, const std::string& comment)
{
    if (!encode_fault(fault, frame))
        return false;
    out << "c " << comment << "\n";
    out << "p cnf " << variables_ << " " << clause_count_ << "\n";
    for (int literal : clauses_)
        out << literal << (literal == 0 ? "\n" : " ");
    return true;
}

// ----------------------------------------------------------------------------
// Cube lifting
// ----------------------------------------------------------------------------

// Lane k of a round leaves bits[start..start+k] X on top of the bits
// dropped so far. Three-valued simulation is monotone in X, so the lanes
// that still detect form a prefix, and the first lane that fails shows a
// bit that must stay.
void Generator::lift(const Fault& fault, Frame frame, const std::vector<int8_t>* care, std::vector<Bit>& bits)
{
    size_t count = bits.size();
    std::vector<uint8_t> dropped(count, 0);
    size_t start = 0;
    while (start < count) {
        std::vector<uint64_t> unknown(count, 0);
        for (size_t b = 0; b < count; ++b)
            if (dropped[b])
                unknown[b] = ~0ull;
        for (size_t k = 0; start + k < count && k < 64; ++k)
            unknown[start + k] |= ~0ull << k;
        uint64_t detected = simulate_cone(fault, frame, care, bits, &unknown);
        int prefix = detected == ~0ull ? 64 : __builtin_ctzll(~detected);
        size_t droppable = std::min((size_t)prefix, count - start);
        for (size_t k = 0; k < droppable; ++k)
            dropped[start + k] = 1;
        start += droppable;
        if (start < count && droppable < 64)
            ++start;
    }
    std::vector<Bit> kept;
    for (size_t b = 0; b < count; ++b)
        if (!dropped[b])
            kept.push_back(bits[b]);
    bits.swap(kept);
}

uint64_t Generator::simulate_cone(const Fault& fault, Frame frame, const std::vector<int8_t>* care,
                                  const std::vector<Bit>& bits, const std::vector<uint64_t>* unknown)
{
    // Pattern bits in every lane, cube bits where not dropped
    for (int net : sources_) {
        uint64_t one = 0, zero = 0;
        switch (model_.source[net]) {
        case Source::Port: {
            int value = model_.frame_port[frame][model_.source_index[net]];
            if (value == 1)
                one = ~0ull;
            else if (value == 0)
                zero = ~0ull;
            else if (value == PortFree && care && (*care)[net] >= 0)
                ((*care)[net] ? one : zero) = ~0ull;
            break;
        }
        case Source::State:
            if (care && (*care)[net] >= 0)
                ((*care)[net] ? one : zero) = ~0ull;
            break;
        case Source::One:
            one = ~0ull;
            break;
        case Source::Zero:
            zero = ~0ull;
            break;
        default:
            break;
        }
        sim_one_[net] = one;
        sim_zero_[net] = zero;
    }
    for (size_t b = 0; b < bits.size(); ++b) {
        uint64_t x = unknown ? (*unknown)[b] : 0;
        int net = bits[b].net;
        sim_one_[net] = bits[b].value ? ~x : 0;
        sim_zero_[net] = bits[b].value ? 0 : ~x;
    }
    for (int g : good_gates_) {
        const Gate& gate = model_.gates[g];
        evaluate(model_.covers[gate.cover], gate.inputs.data(), sim_one_.data(), sim_zero_.data(),
                 sim_one_[gate.output], sim_zero_[gate.output]);
    }

    uint64_t in_one[8], in_zero[8];
    int index[8] = {0, 1, 2, 3, 4, 5, 6, 7};
    if (fault.gate < 0) {
        bad_one_[fault.net] = fault.inject ? ~0ull : 0;
        bad_zero_[fault.net] = fault.inject ? 0 : ~0ull;
    }
    for (int g : faulty_gates_) {
        const Gate& gate = model_.gates[g];
        for (size_t i = 0; i < gate.inputs.size(); ++i) {
            int net = gate.inputs[i];
            bool faulty = in_faulty_[net] == epoch_;
            in_one[i] = faulty ? bad_one_[net] : sim_one_[net];
            in_zero[i] = faulty ? bad_zero_[net] : sim_zero_[net];
        }
        if (g == fault.gate) {
            in_one[fault.position] = fault.inject ? ~0ull : 0;
            in_zero[fault.position] = fault.inject ? 0 : ~0ull;
        }
        evaluate(model_.covers[gate.cover], index, in_one, in_zero, bad_one_[gate.output], bad_zero_[gate.output]);
    }
    uint64_t detected = 0;
    for (int net : observed_)
        detected |= (sim_one_[net] & bad_zero_[net]) | (sim_zero_[net] & bad_one_[net]);
    return detected;
}

}  // namespace atpg
