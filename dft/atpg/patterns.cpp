// ============================================================================
// patterns.cpp: scan patterns, fill and the pattern file
// ============================================================================

#include "patterns.hpp"

#include <fstream>
#include <sstream>

namespace atpg {

const char* kind_name(Kind kind)
{
    switch (kind) {
    case Kind::Chain: return "chain";
    case Kind::Capture: return "capture";
    case Kind::Reset: return "reset";
    }
    return "capture";
}

Frame frame_of(Kind kind)
{
    return kind == Kind::Reset ? FrameReset : FrameCapture;
}

namespace {

uint64_t mix(uint64_t x)
{
    x += 0x9E3779B97F4A7C15ull;
    x = (x ^ (x >> 30)) * 0xBF58476D1CE4E5B9ull;
    x = (x ^ (x >> 27)) * 0x94D049BB133111EBull;
    return x ^ (x >> 31);
}

int flop_net(const Model& model, int flop)
{
    return model.netlist.cells[model.flop_cell[flop]].output_net;
}

}  // namespace

// ----------------------------------------------------------------------------
// Fill
// ----------------------------------------------------------------------------

Pattern fill_pattern(const Model& model, const CareBits& care, Fill fill, uint64_t seed, int number)
{
    Pattern pattern;
    pattern.kind = Kind::Capture;
    size_t flops = model.flop_cell.size();
    pattern.state.assign(flops, 0);
    pattern.port.assign(model.netlist.ports.size(), 0);
    uint64_t state = mix(seed * 0x100000001B3ull + (uint64_t)number);
    uint64_t word = 0;
    int left = 0;
    auto random_bit = [&]() {
        if (left == 0) {
            state = mix(state);
            word = state;
            left = 64;
        }
        --left;
        uint8_t bit = word & 1;
        word >>= 1;
        return bit;
    };

    if (fill == Fill::Random) {
        for (size_t f = 0; f < flops; ++f) {
            int8_t value = care[flop_net(model, (int)f)];
            uint8_t bit = random_bit();
            pattern.state[f] = value >= 0 ? (uint8_t)value : bit;
        }
        for (int port : model.free_ports) {
            int8_t value = care[model.netlist.ports[port].net];
            uint8_t bit = random_bit();
            pattern.port[port] = value >= 0 ? (uint8_t)value : bit;
        }
        return pattern;
    }

    // Adjacent fill repeats the bit shifted in just before (fL goes first),
    // so the chain sees few transitions
    for (const auto& chain : model.netlist.chains) {
        int length = (int)chain.cells.size();
        int first = -1;
        for (int i = length - 1; i >= 0 && first < 0; --i) {
            int8_t value = care[model.netlist.cells[chain.cells[i]].output_net];
            if (value >= 0)
                first = value;
        }
        uint8_t current = first < 0 ? 0 : (uint8_t)first;
        for (int i = length - 1; i >= 0; --i) {
            int flop = model.cell_flop[chain.cells[i]];
            int8_t value = care[flop_net(model, flop)];
            if (value >= 0)
                current = (uint8_t)value;
            pattern.state[flop] = current;
        }
    }
    for (int port : model.free_ports) {
        int8_t value = care[model.netlist.ports[port].net];
        pattern.port[port] = value > 0 ? 1 : 0;
    }
    return pattern;
}

Pattern chain_test(const Model& model)
{
    Pattern pattern;
    pattern.kind = Kind::Chain;
    pattern.state.assign(model.flop_cell.size(), 0);
    pattern.port.assign(model.netlist.ports.size(), 0);
    for (size_t f = 0; f < model.flop_cell.size(); ++f)
        pattern.state[f] = (model.flop_position[f] % 4) >= 2;
    return pattern;
}

Pattern reset_test(const Model& model)
{
    Pattern pattern;
    pattern.kind = Kind::Reset;
    pattern.state.assign(model.flop_cell.size(), 1);
    pattern.port.assign(model.netlist.ports.size(), 0);
    return pattern;
}

// ----------------------------------------------------------------------------
// Good machine of a group of patterns
// ----------------------------------------------------------------------------

void simulate_patterns(const Model& model, const std::vector<Pattern>& patterns, size_t first, size_t count,
                       Planes& good)
{
    Stimulus stimulus;
    size_t flops = model.flop_cell.size();
    stimulus.state_one.assign(flops, 0);
    stimulus.state_zero.assign(flops, 0);
    stimulus.port_one.assign(model.netlist.ports.size(), 0);
    stimulus.port_zero.assign(model.netlist.ports.size(), 0);
    for (size_t lane = 0; lane < count; ++lane) {
        const Pattern& pattern = patterns[first + lane];
        uint64_t bit = 1ull << lane;
        for (size_t f = 0; f < flops; ++f)
            (pattern.state[f] ? stimulus.state_one : stimulus.state_zero)[f] |= bit;
        for (int port : model.free_ports)
            (pattern.port[port] ? stimulus.port_one : stimulus.port_zero)[port] |= bit;
    }
    simulate_good(model, frame_of(patterns[first].kind), stimulus, good);
}

// ----------------------------------------------------------------------------
// Pattern file
// ----------------------------------------------------------------------------

void write_patterns(const Model& model, const std::vector<Pattern>& patterns, const PatternHeader& header,
                    std::ostream& out)
{
    const Netlist& netlist = model.netlist;
    out << "patterns " << netlist.top << " fill=" << header.fill << " seed=" << header.seed
        << " chains=" << netlist.chains.size() << " lengths=";
    for (size_t k = 0; k < netlist.chains.size(); ++k)
        out << (k ? "," : "") << netlist.chains[k].cells.size();
    out << "\n";

    auto value_char = [](const Planes& good, int net, int lane) {
        if ((good.one[net] >> lane) & 1)
            return '1';
        if ((good.zero[net] >> lane) & 1)
            return '0';
        return 'X';
    };

    Planes good;
    size_t index = 0;
    while (index < patterns.size()) {
        // Groups of one kind, at most 64 patterns
        size_t count = 0;
        while (index + count < patterns.size() && count < 64 && patterns[index + count].kind == patterns[index].kind)
            ++count;
        bool chain = patterns[index].kind == Kind::Chain;
        if (!chain)
            simulate_patterns(model, patterns, index, count, good);
        for (size_t lane = 0; lane < count; ++lane) {
            const Pattern& pattern = patterns[index + lane];
            out << "pattern " << index + lane << " " << kind_name(pattern.kind) << "\n";
            for (const auto& chain_record : netlist.chains) {
                out << "load " << chain_record.index << " ";
                for (int cell : chain_record.cells)
                    out << (char)('0' + pattern.state[model.cell_flop[cell]]);
                out << "\n";
            }
            if (pattern.kind == Kind::Capture) {
                out << "pi";
                for (int port : model.free_ports)
                    out << " " << netlist.ports[port].name << "=" << (int)pattern.port[port];
                out << "\npo";
                for (const auto& port : netlist.ports)
                    if (!port.input)
                        out << " " << port.name << "=" << value_char(good, port.net, (int)lane);
                out << "\n";
            }
            for (const auto& chain_record : netlist.chains) {
                out << "unload " << chain_record.index << " ";
                for (int cell : chain_record.cells) {
                    int flop = model.cell_flop[cell];
                    if (chain)
                        out << (char)('0' + pattern.state[flop]);
                    else
                        out << value_char(good, model.flop_next[flop], (int)lane);
                }
                out << "\n";
            }
            out << "end\n";
        }
        index += count;
    }
}

std::vector<Pattern> read_patterns(const Model& model, const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw Failure("cannot read pattern file " + path);
    const Netlist& netlist = model.netlist;
    std::map<std::string, int> port_index;
    for (size_t p = 0; p < netlist.ports.size(); ++p)
        port_index[netlist.ports[p].name] = (int)p;

    std::vector<Pattern> patterns;
    std::string line;
    int line_number = 0;
    bool open = false;
    while (std::getline(file, line)) {
        ++line_number;
        std::string where = path + ":" + std::to_string(line_number);
        std::istringstream stream(line);
        std::string record;
        if (!(stream >> record))
            continue;
        if (record == "patterns" || record == "po" || record == "unload")
            continue;
        if (record == "pattern") {
            std::string number, kind;
            stream >> number >> kind;
            Pattern pattern;
            if (kind == "chain")
                pattern.kind = Kind::Chain;
            else if (kind == "capture")
                pattern.kind = Kind::Capture;
            else if (kind == "reset")
                pattern.kind = Kind::Reset;
            else
                throw Failure(where + ": unknown pattern kind '" + kind + "'");
            if (std::stoul(number) != patterns.size())
                throw Failure(where + ": patterns must be numbered from 0 in order");
            pattern.state.assign(model.flop_cell.size(), 0);
            pattern.port.assign(netlist.ports.size(), 0);
            patterns.push_back(pattern);
            open = true;
        } else if (record == "load") {
            int chain;
            std::string bits;
            if (!open || !(stream >> chain >> bits) || chain < 0 || chain >= (int)netlist.chains.size())
                throw Failure(where + ": bad load line");
            const auto& cells = netlist.chains[chain].cells;
            if (bits.size() != cells.size())
                throw Failure(where + ": load of chain " + std::to_string(chain) + " has " +
                              std::to_string(bits.size()) + " bits, the chain " + std::to_string(cells.size()));
            for (size_t i = 0; i < bits.size(); ++i) {
                if (bits[i] != '0' && bits[i] != '1')
                    throw Failure(where + ": load bit is not 0 or 1");
                patterns.back().state[model.cell_flop[cells[i]]] = bits[i] - '0';
            }
        } else if (record == "pi") {
            if (!open)
                throw Failure(where + ": pi outside a pattern");
            std::string item;
            while (stream >> item) {
                auto equal = item.find('=');
                auto found = port_index.find(item.substr(0, equal));
                if (equal == std::string::npos || found == port_index.end())
                    throw Failure(where + ": unknown input '" + item + "'");
                std::string value = item.substr(equal + 1);
                if (value != "0" && value != "1")
                    throw Failure(where + ": input value is not 0 or 1");
                patterns.back().port[found->second] = value == "1";
            }
        } else if (record == "end") {
            open = false;
        } else
            throw Failure(where + ": unknown record '" + record + "'");
    }
    if (open)
        throw Failure(path + ": last pattern has no end");
    return patterns;
}

}  // namespace atpg
