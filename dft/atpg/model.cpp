// ============================================================================
// model.cpp: circuit and protocol readers, frame construction
// ============================================================================

#include "model.hpp"

#include <algorithm>
#include <cctype>
#include <cstring>
#include <fstream>
#include <functional>
#include <set>
#include <sstream>

namespace atpg {

namespace {

std::vector<std::string> split(const std::string& text, char separator)
{
    std::vector<std::string> parts;
    std::string part;
    std::istringstream stream(text);
    while (std::getline(stream, part, separator))
        parts.push_back(part);
    return parts;
}

int to_int(const std::string& text, const std::string& where)
{
    try {
        size_t used = 0;
        int value = std::stoi(text, &used);
        if (used != text.size())
            throw Failure("");
        return value;
    } catch (...) {
        throw Failure(where + ": not a number: '" + text + "'");
    }
}

}  // namespace

// ============================================================================
// Circuit file
// ============================================================================

Netlist read_circuit(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw Failure("cannot read circuit file " + path);

    Netlist netlist;
    std::map<int, int> net_id;
    auto net_of = [&](const std::string& text, const std::string& where) {
        int id = to_int(text, where);
        if (id < 0)
            return -1;
        auto found = net_id.find(id);
        if (found == net_id.end())
            throw Failure(where + ": net " + text + " is not declared");
        return found->second;
    };

    std::string line;
    int line_number = 0;
    std::map<int, int> cell_slot;
    std::vector<std::vector<std::string>> chain_records;
    std::vector<std::string> chain_where;
    while (std::getline(file, line)) {
        ++line_number;
        std::string where = path + ":" + std::to_string(line_number);
        auto hash = line.find('#');
        if (hash != std::string::npos)
            line.erase(hash);
        std::istringstream stream(line);
        std::vector<std::string> words;
        for (std::string word; stream >> word;)
            words.push_back(word);
        if (words.empty())
            continue;
        const std::string& record = words[0];

        if (record == "circuit") {
            if (words.size() < 2)
                throw Failure(where + ": circuit record without a top name");
            netlist.top = words[1];
            netlist.source = words.size() > 2 ? words[2] : "";
        } else if (record == "lib") {
            if (words.size() < 3)
                throw Failure(where + ": short lib record");
            CellType type;
            type.name = words[1];
            const std::string& kind = words[2];
            if (kind == "comb")
                type.kind = CellKind::Comb;
            else if (kind == "tie0")
                type.kind = CellKind::Tie0;
            else if (kind == "tie1")
                type.kind = CellKind::Tie1;
            else if (kind == "sff")
                type.kind = CellKind::ScanFlop;
            else if (kind == "icg")
                type.kind = CellKind::ClockGate;
            else
                throw Failure(where + ": unknown cell kind '" + kind + "'");
            bool have_table = false;
            for (size_t i = 3; i < words.size(); ++i) {
                auto equal = words[i].find('=');
                if (equal == std::string::npos)
                    throw Failure(where + ": expected key=value, got '" + words[i] + "'");
                std::string key = words[i].substr(0, equal);
                std::string value = words[i].substr(equal + 1);
                if (key == "out")
                    type.output = value;
                else if (key == "in") {
                    if (!value.empty())
                        type.inputs = split(value, ',');
                } else if (key == "tt") {
                    try {
                        type.table = std::stoull(value, nullptr, 16);
                    } catch (...) {
                        throw Failure(where + ": bad truth table '" + value + "'");
                    }
                    have_table = true;
                } else
                    throw Failure(where + ": unknown lib key '" + key + "'");
            }
            if (type.output.empty())
                throw Failure(where + ": lib record without out=");
            if (type.kind == CellKind::Comb) {
                if (!have_table)
                    throw Failure(where + ": combinational cell without tt=");
                if (type.inputs.size() > 5)
                    throw Failure(where + ": more than five inputs");
            }
            if (type.kind == CellKind::ScanFlop) {
                std::vector<std::string> pins = {"D", "SCD", "SCE", "RESET_B", "CLK"};
                for (const auto& pin : pins)
                    if (std::find(type.inputs.begin(), type.inputs.end(), pin) == type.inputs.end())
                        throw Failure(where + ": scan flop without pin " + pin);
            }
            if (type.kind == CellKind::ClockGate) {
                std::vector<std::string> pins = {"CLK", "GATE", "SCE"};
                for (const auto& pin : pins)
                    if (std::find(type.inputs.begin(), type.inputs.end(), pin) == type.inputs.end())
                        throw Failure(where + ": clock gate without pin " + pin);
            }
            if (netlist.type_index.count(type.name))
                throw Failure(where + ": cell type " + type.name + " declared twice");
            netlist.type_index[type.name] = (int)netlist.types.size();
            netlist.types.push_back(type);
        } else if (record == "net") {
            if (words.size() != 3)
                throw Failure(where + ": net record needs an id and a name");
            int id = to_int(words[1], where);
            if (net_id.count(id))
                throw Failure(where + ": net " + words[1] + " declared twice");
            net_id[id] = (int)netlist.net_names.size();
            netlist.net_names.push_back(words[2]);
        } else if (record == "port") {
            if (words.size() != 4 || (words[2] != "in" && words[2] != "out"))
                throw Failure(where + ": port record needs a name, in|out and a net");
            Port port;
            port.name = words[1];
            port.input = words[2] == "in";
            port.net = net_of(words[3], where);
            netlist.ports.push_back(port);
        } else if (record == "cell") {
            if (words.size() < 5)
                throw Failure(where + ": short cell record");
            int id = to_int(words[1], where);
            if (cell_slot.count(id))
                throw Failure(where + ": cell id " + words[1] + " used twice");
            auto type = netlist.type_index.find(words[3]);
            if (type == netlist.type_index.end())
                throw Failure(where + ": cell type " + words[3] + " has no lib record");
            Cell cell;
            cell.instance = words[2];
            cell.type = type->second;
            cell.unit = words[4];
            const CellType& kind = netlist.types[cell.type];
            cell.input_nets.assign(kind.inputs.size(), -1);
            std::vector<bool> seen(kind.inputs.size(), false);
            bool output_seen = false;
            for (size_t i = 5; i < words.size(); ++i) {
                auto equal = words[i].find('=');
                if (equal == std::string::npos)
                    throw Failure(where + ": expected pin=net, got '" + words[i] + "'");
                std::string pin = words[i].substr(0, equal);
                int net = net_of(words[i].substr(equal + 1), where);
                if (pin == kind.output) {
                    cell.output_net = net;
                    output_seen = true;
                    continue;
                }
                auto found = std::find(kind.inputs.begin(), kind.inputs.end(), pin);
                if (found == kind.inputs.end())
                    throw Failure(where + ": " + kind.name + " has no pin " + pin);
                size_t position = found - kind.inputs.begin();
                cell.input_nets[position] = net;
                seen[position] = true;
            }
            for (size_t i = 0; i < seen.size(); ++i)
                if (!seen[i])
                    throw Failure(where + ": pin " + kind.inputs[i] + " of " + cell.instance + " not listed");
            if (!output_seen)
                throw Failure(where + ": output pin of " + cell.instance + " not listed");
            cell_slot[id] = (int)netlist.cells.size();
            netlist.cells.push_back(cell);
        } else if (record == "macro") {
            if (words.size() < 3)
                throw Failure(where + ": short macro record");
            Macro macro;
            macro.instance = words[1];
            macro.type = words[2];
            int side = 0;
            for (size_t i = 3; i < words.size(); ++i) {
                if (words[i] == "in") {
                    side = 1;
                    continue;
                }
                if (words[i] == "out") {
                    side = 2;
                    continue;
                }
                if (side == 0)
                    throw Failure(where + ": macro pins before in/out");
                for (const auto& item : split(words[i], ',')) {
                    if (item.empty())
                        continue;
                    auto equal = item.find('=');
                    if (equal == std::string::npos)
                        throw Failure(where + ": expected pin=net, got '" + item + "'");
                    int net = net_of(item.substr(equal + 1), where);
                    auto entry = std::make_pair(item.substr(0, equal), net);
                    (side == 1 ? macro.inputs : macro.outputs).push_back(entry);
                }
            }
            netlist.macros.push_back(macro);
        } else if (record == "chain") {
            if (words.size() < 5)
                throw Failure(where + ": short chain record");
            chain_records.push_back(words);
            chain_where.push_back(where);
        } else {
            throw Failure(where + ": unknown record '" + record + "'");
        }
    }

    // Chains name cells by id, which may come later in the file
    for (size_t c = 0; c < chain_records.size(); ++c) {
        const auto& words = chain_records[c];
        Chain chain;
        chain.index = to_int(words[1], chain_where[c]);
        chain.scan_in = words[2];
        chain.scan_out = words[3];
        for (size_t i = 4; i < words.size(); ++i) {
            auto found = cell_slot.find(to_int(words[i], chain_where[c]));
            if (found == cell_slot.end())
                throw Failure(chain_where[c] + ": chain names unknown cell " + words[i]);
            chain.cells.push_back(found->second);
        }
        netlist.chains.push_back(chain);
    }
    std::sort(netlist.chains.begin(), netlist.chains.end(),
              [](const Chain& a, const Chain& b) { return a.index < b.index; });
    for (size_t c = 0; c < netlist.chains.size(); ++c)
        if (netlist.chains[c].index != (int)c)
            throw Failure(path + ": chains must be numbered 0.." + std::to_string(netlist.chains.size() - 1));
    if (netlist.top.empty())
        throw Failure(path + ": no circuit record");
    return netlist;
}

// ============================================================================
// Protocol file (a small JSON reader)
// ============================================================================

namespace {

struct Json {
    enum Kind { Null, Number, String, Array, Object, Bool } kind = Null;
    double number = 0;
    std::string text;
    std::vector<Json> items;
    std::vector<std::pair<std::string, Json>> members;

    const Json* find(const std::string& key) const
    {
        for (const auto& member : members)
            if (member.first == key)
                return &member.second;
        return nullptr;
    }
};

class JsonReader {
public:
    JsonReader(const std::string& text, const std::string& path) : text_(text), path_(path) {}

    Json document()
    {
        Json value = parse();
        skip();
        if (at_ < text_.size())
            fail("text after the document");
        return value;
    }

private:
    [[noreturn]] void fail(const std::string& message)
    {
        throw Failure(path_ + ": JSON " + message + " at offset " + std::to_string(at_));
    }

    void skip()
    {
        while (at_ < text_.size() && std::isspace((unsigned char)text_[at_]))
            ++at_;
    }

    void expect(char c)
    {
        skip();
        if (at_ >= text_.size() || text_[at_] != c)
            fail(std::string("expected '") + c + "'");
        ++at_;
    }

    std::string string_value()
    {
        expect('"');
        std::string out;
        while (at_ < text_.size() && text_[at_] != '"') {
            if (text_[at_] == '\\') {
                ++at_;
                if (at_ >= text_.size())
                    fail("unterminated escape");
                char c = text_[at_];
                out += c == 'n' ? '\n' : c == 't' ? '\t' : c;
            } else
                out += text_[at_];
            ++at_;
        }
        if (at_ >= text_.size())
            fail("unterminated string");
        ++at_;
        return out;
    }

    Json parse()
    {
        skip();
        if (at_ >= text_.size())
            fail("unexpected end");
        Json value;
        char c = text_[at_];
        if (c == '{') {
            value.kind = Json::Object;
            ++at_;
            skip();
            if (text_[at_] == '}') {
                ++at_;
                return value;
            }
            while (true) {
                std::string key = string_value();
                expect(':');
                value.members.emplace_back(key, parse());
                skip();
                if (at_ < text_.size() && text_[at_] == ',') {
                    ++at_;
                    continue;
                }
                expect('}');
                return value;
            }
        }
        if (c == '[') {
            value.kind = Json::Array;
            ++at_;
            skip();
            if (text_[at_] == ']') {
                ++at_;
                return value;
            }
            while (true) {
                value.items.push_back(parse());
                skip();
                if (at_ < text_.size() && text_[at_] == ',') {
                    ++at_;
                    continue;
                }
                expect(']');
                return value;
            }
        }
        if (c == '"') {
            value.kind = Json::String;
            value.text = string_value();
            return value;
        }
        if (text_.compare(at_, 4, "true") == 0) {
            at_ += 4;
            value.kind = Json::Bool;
            value.number = 1;
            return value;
        }
        if (text_.compare(at_, 5, "false") == 0) {
            at_ += 5;
            value.kind = Json::Bool;
            return value;
        }
        if (text_.compare(at_, 4, "null") == 0) {
            at_ += 4;
            return value;
        }
        size_t start = at_;
        while (at_ < text_.size() && (std::isdigit((unsigned char)text_[at_]) || strchr("+-.eE", text_[at_])))
            ++at_;
        if (start == at_)
            fail("unexpected character");
        value.kind = Json::Number;
        value.number = std::stod(text_.substr(start, at_ - start));
        return value;
    }

    const std::string& text_;
    std::string path_;
    size_t at_ = 0;
};

// "pix_d[7:0]" names eight ports, "pix_d[3]" and "clk" one each
std::vector<std::string> expand_port(const std::string& name)
{
    auto open = name.find('[');
    auto colon = name.find(':');
    if (open == std::string::npos || colon == std::string::npos)
        return {name};
    std::string base = name.substr(0, open);
    int high = std::stoi(name.substr(open + 1, colon - open - 1));
    int low = std::stoi(name.substr(colon + 1));
    std::vector<std::string> names;
    for (int bit = std::max(high, low); bit >= std::min(high, low); --bit)
        names.push_back(base + "[" + std::to_string(bit) + "]");
    return names;
}

// Numeric entries of a frame are port values. Text entries such as
// "pulse low" describe the clock or the test setup and are skipped.
std::map<std::string, int> port_values(const Json* object, const std::string& key, const std::string& path)
{
    if (!object || object->kind != Json::Object)
        throw Failure(path + ": protocol has no object '" + key + "'");
    std::map<std::string, int> values;
    for (const auto& member : object->members) {
        if (member.second.kind != Json::Number && member.second.kind != Json::Bool)
            continue;
        int value = (int)member.second.number;
        if (value != 0 && value != 1)
            throw Failure(path + ": " + key + "." + member.first + " is not 0 or 1");
        for (const auto& name : expand_port(member.first))
            values[name] = value;
    }
    return values;
}

const Json* frame_object(const Json& root, const std::string& key)
{
    const Json* object = root.find(key);
    if (object)
        return object;
    const Json* modes = root.find("modes");
    return modes ? modes->find(key) : nullptr;
}

// A name given as text or as an object with a "port" member
std::string port_member(const Json* value, const std::string& key, const std::string& path)
{
    if (value && value->kind == Json::String)
        return value->text;
    if (value && value->kind == Json::Object) {
        const Json* port = value->find("port");
        if (port && port->kind == Json::String)
            return port->text;
    }
    throw Failure(path + ": protocol has no port name for '" + key + "'");
}

}  // namespace

Protocol read_protocol(const std::string& path)
{
    std::ifstream file(path);
    if (!file)
        throw Failure("cannot read protocol file " + path);
    std::stringstream buffer;
    buffer << file.rdbuf();
    std::string text = buffer.str();
    Json root = JsonReader(text, path).document();
    if (root.kind != Json::Object)
        throw Failure(path + ": protocol is not a JSON object");

    Protocol protocol;
    protocol.clock = port_member(root.find("clock"), "clock", path);
    protocol.reset = port_member(root.find("reset"), "reset", path);
    const Json* enable = root.find("scan_enable");
    if (!enable && root.find("scan"))
        enable = root.find("scan")->find("enable");
    protocol.scan_enable = port_member(enable, "scan enable", path);
    protocol.held = port_values(root.find("held"), "held", path);
    protocol.shift = port_values(frame_object(root, "shift"), "shift", path);
    protocol.capture = port_values(frame_object(root, "capture"), "capture", path);
    protocol.reset_capture = port_values(frame_object(root, "reset_capture"), "reset_capture", path);

    protocol.clocks.push_back(protocol.clock);
    const Json* clocks = root.find("clocks");
    if (clocks) {
        if (clocks->kind != Json::Array)
            throw Failure(path + ": 'clocks' is not a list");
        for (const auto& item : clocks->items)
            if (item.text != protocol.clock)
                protocol.clocks.push_back(item.text);
    }

    const Json* free_ports = root.find("free_capture");
    if (!free_ports)
        free_ports = root.find("free_in_capture");
    if (!free_ports || free_ports->kind != Json::Array)
        throw Failure(path + ": protocol has no list of ports free in capture");
    for (const auto& item : free_ports->items) {
        if (item.kind != Json::String)
            throw Failure(path + ": the free ports hold a non-string");
        for (const auto& name : expand_port(item.text))
            protocol.free_capture.push_back(name);
    }
    return protocol;
}

// ============================================================================
// Prime covers
// ============================================================================

// Every prime implicant of the on-set and of the off-set. A gate evaluated
// over all its primes gives the exact three-valued result of the cell, which
// a single sum of products does not (a consensus term would be missing).
Cover prime_cover(uint64_t table, int inputs)
{
    Cover cover;
    int rows = 1 << inputs;
    uint64_t all = rows == 64 ? ~0ull : ((1ull << rows) - 1);
    table &= all;
    for (int polarity = 1; polarity >= 0; --polarity) {
        uint64_t set = polarity ? table : (~table & all);
        std::vector<Cube> implicants;
        int cubes = 1;
        for (int i = 0; i < inputs; ++i)
            cubes *= 3;
        for (int code = 0; code < cubes; ++code) {
            Cube cube;
            int rest = code;
            for (int i = 0; i < inputs; ++i) {
                int digit = rest % 3;
                rest /= 3;
                if (digit < 2) {
                    cube.mask |= 1 << i;
                    cube.value |= digit << i;
                }
            }
            bool inside = true;
            for (int row = 0; row < rows && inside; ++row)
                if ((row & cube.mask) == cube.value && !((set >> row) & 1))
                    inside = false;
            if (inside)
                implicants.push_back(cube);
        }
        std::vector<Cube>& primes = polarity ? cover.on : cover.off;
        for (const Cube& cube : implicants) {
            bool prime = true;
            for (const Cube& other : implicants) {
                bool larger = (other.mask & cube.mask) == other.mask && other.mask != cube.mask
                              && (cube.value & other.mask) == other.value;
                if (larger) {
                    prime = false;
                    break;
                }
            }
            if (prime)
                primes.push_back(cube);
        }
    }
    return cover;
}

int cover_for(Model& model, uint64_t table, int inputs)
{
    auto key = std::make_pair(table, inputs);
    auto found = model.cover_index.find(key);
    if (found != model.cover_index.end())
        return found->second;
    int index = (int)model.covers.size();
    model.covers.push_back(prime_cover(table, inputs));
    model.cover_index[key] = index;
    return index;
}

// ============================================================================
// Frame construction
// ============================================================================

namespace {

// A clock-domain cell pulses when its clock input pulses and the data
// inputs make the output follow that input.
uint64_t pulse_table(uint64_t table, int inputs, const std::vector<int>& clock_positions)
{
    if (clock_positions.size() != 1)
        return table;
    int clock = clock_positions[0];
    uint64_t out = 0;
    for (int row = 0; row < (1 << inputs); ++row) {
        int low = row & ~(1 << clock);
        int high = row | (1 << clock);
        bool sensitive = ((table >> low) & 1) != ((table >> high) & 1);
        if (((row >> clock) & 1) && sensitive)
            out |= 1ull << row;
    }
    return out;
}

uint64_t table_of(const std::function<int(int)>& function, int inputs)
{
    uint64_t table = 0;
    for (int row = 0; row < (1 << inputs); ++row)
        if (function(row))
            table |= 1ull << row;
    return table;
}

}  // namespace

void build_model(Model& model)
{
    Netlist& netlist = model.netlist;
    const Protocol& protocol = model.protocol;
    int nets = (int)netlist.net_names.size();

    // Unconnected input pins read one unknown net
    int unconnected = -1;
    for (auto& cell : netlist.cells)
        for (auto& net : cell.input_nets)
            if (net < 0) {
                if (unconnected < 0) {
                    unconnected = nets++;
                    netlist.net_names.push_back("<unconnected>");
                }
                net = unconnected;
            }

    // Chain flops
    model.cell_flop.assign(netlist.cells.size(), -1);
    model.cell_gate.assign(netlist.cells.size(), -1);
    for (const auto& chain : netlist.chains)
        for (size_t position = 0; position < chain.cells.size(); ++position) {
            int cell = chain.cells[position];
            if (netlist.types[netlist.cells[cell].type].kind != CellKind::ScanFlop)
                throw Failure("chain " + std::to_string(chain.index) + " holds " +
                              netlist.cells[cell].instance + ", which is not a scan flop");
            if (model.cell_flop[cell] >= 0)
                throw Failure(netlist.cells[cell].instance + " is in two chains");
            model.cell_flop[cell] = (int)model.flop_cell.size();
            model.flop_cell.push_back(cell);
            model.flop_chain.push_back(chain.index);
            model.flop_position.push_back((int)position);
        }

    int flops = (int)model.flop_cell.size();
    model.net_count = nets + flops;
    int total = model.net_count;
    model.names = netlist.net_names;
    for (int f = 0; f < flops; ++f)
        model.names.push_back(netlist.cells[model.flop_cell[f]].instance + "/next");
    model.driver.assign(total, -1);
    model.source.assign(total, Source::None);
    model.source_index.assign(total, -1);
    model.clock_net.assign(total, 0);
    model.port_of_net.assign(total, -1);
    model.output_port_net.assign(total, 0);
    model.memory_input_net.assign(total, 0);
    model.next_net.assign(total, 0);

    std::vector<int> drivers(total, 0);
    auto drive = [&](int net, Source source, int index) {
        if (net < 0)
            return;
        ++drivers[net];
        model.source[net] = source;
        model.source_index[net] = index;
    };

    // Sources
    for (size_t p = 0; p < netlist.ports.size(); ++p) {
        const Port& port = netlist.ports[p];
        if (port.input) {
            drive(port.net, Source::Port, (int)p);
            model.port_of_net[port.net] = (int)p;
        } else
            model.output_port_net[port.net] = 1;
    }
    for (const auto& macro : netlist.macros) {
        for (const auto& pin : macro.outputs)
            drive(pin.second, Source::Unknown, -1);
        for (const auto& pin : macro.inputs)
            if (pin.second >= 0)
                model.memory_input_net[pin.second] = 1;
    }

    // Gates
    std::vector<Gate> gates;
    for (size_t c = 0; c < netlist.cells.size(); ++c) {
        const Cell& cell = netlist.cells[c];
        const CellType& type = netlist.types[cell.type];
        int out = cell.output_net;
        auto pin = [&](const char* name) {
            auto found = std::find(type.inputs.begin(), type.inputs.end(), name);
            return cell.input_nets[found - type.inputs.begin()];
        };
        switch (type.kind) {
        case CellKind::Tie0:
            drive(out, Source::Zero, -1);
            break;
        case CellKind::Tie1:
            drive(out, Source::One, -1);
            break;
        case CellKind::ScanFlop: {
            int flop = model.cell_flop[c];
            drive(out, flop >= 0 ? Source::State : Source::Unknown, flop);
            if (flop < 0)
                break;
            if (out < 0)
                throw Failure("chain flop " + cell.instance + " has no Q net");
            Gate gate;
            gate.output = nets + flop;
            gate.inputs = {pin("D"), pin("SCD"), pin("SCE"), pin("RESET_B"), pin("CLK"), out};
            gate.table = table_of([](int row) {
                int d = row & 1, scd = (row >> 1) & 1, sce = (row >> 2) & 1;
                int reset_b = (row >> 3) & 1, clock = (row >> 4) & 1, q = (row >> 5) & 1;
                if (!reset_b)
                    return 0;
                if (!clock)
                    return q;
                return sce ? scd : d;
            }, 6);
            gate.cell = (int)c;
            model.cell_gate[c] = (int)gates.size();
            // Flops are numbered in chain order, which is not the cell order
            if (model.flop_next.size() < model.flop_cell.size())
                model.flop_next.resize(model.flop_cell.size(), -1);
            model.flop_next[flop] = gate.output;
            model.next_net[gate.output] = 1;
            ++drivers[gate.output];
            gates.push_back(gate);
            break;
        }
        case CellKind::ClockGate: {
            Gate gate;
            gate.output = out;
            gate.inputs = {pin("CLK"), pin("GATE"), pin("SCE")};
            gate.table = table_of([](int row) { return (row & 1) && (row & 6); }, 3);
            gate.cell = (int)c;
            if (out >= 0) {
                model.cell_gate[c] = (int)gates.size();
                ++drivers[out];
                gates.push_back(gate);
            }
            break;
        }
        case CellKind::Comb: {
            Gate gate;
            gate.output = out;
            gate.inputs = cell.input_nets;
            gate.table = type.table;
            gate.cell = (int)c;
            if (out >= 0) {
                model.cell_gate[c] = (int)gates.size();
                ++drivers[out];
                gates.push_back(gate);
            }
            break;
        }
        }
    }

    // Undriven and multi-driven nets
    for (int net = 0; net < total; ++net)
        if (drivers[net] > 1) {
            ++model.multidriven;
            model.warnings.push_back("multi-driven net " + model.names[net]);
        }
    if (model.multidriven)
        throw Failure(std::to_string(model.multidriven) + " multi-driven nets, first " + model.warnings.back());
    for (size_t g = 0; g < gates.size(); ++g)
        model.driver[gates[g].output] = (int)g;

    // Fanout
    model.fanout.assign(total, {});
    for (size_t g = 0; g < gates.size(); ++g)
        for (size_t i = 0; i < gates[g].inputs.size(); ++i)
            model.fanout[gates[g].inputs[i]].emplace_back((int)g, (int)i);

    std::vector<uint8_t> used(total, 0);
    for (int net = 0; net < total; ++net)
        used[net] = !model.fanout[net].empty() || model.output_port_net[net] || model.memory_input_net[net];
    for (int net = 0; net < total; ++net)
        if (model.driver[net] < 0 && model.source[net] == Source::None) {
            model.source[net] = Source::Unknown;
            if (used[net] && net != unconnected) {
                ++model.undriven;
                model.warnings.push_back("undriven net " + model.names[net]);
            }
        }

    // Clock domain, the nets that both come from a clock port and lead to
    // a clock pin through combinational cells and clock gate CLK pins
    std::vector<uint8_t> from_clock(total, 0), to_clock(total, 0);
    std::vector<int> stack;
    auto mark_to_clock = [&](int net) {
        if (net >= 0 && !to_clock[net]) {
            to_clock[net] = 1;
            stack.push_back(net);
        }
    };
    for (size_t g = 0; g < gates.size(); ++g) {
        const Gate& gate = gates[g];
        CellKind kind = netlist.types[netlist.cells[gate.cell].type].kind;
        if (kind == CellKind::ScanFlop)
            mark_to_clock(gate.inputs[4]);
        if (kind == CellKind::ClockGate)
            mark_to_clock(gate.inputs[0]);
    }
    for (const auto& cell : netlist.cells) {
        const CellType& type = netlist.types[cell.type];
        if (type.kind == CellKind::ScanFlop && model.cell_flop[&cell - &netlist.cells[0]] < 0) {
            auto found = std::find(type.inputs.begin(), type.inputs.end(), "CLK");
            mark_to_clock(cell.input_nets[found - type.inputs.begin()]);
        }
    }
    for (const auto& macro : netlist.macros)
        for (const auto& pin : macro.inputs)
            if (pin.first.find("CLK") != std::string::npos)
                mark_to_clock(pin.second);
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        int g = model.driver[net];
        if (g < 0)
            continue;
        const Gate& gate = gates[g];
        CellKind kind = netlist.types[netlist.cells[gate.cell].type].kind;
        if (kind == CellKind::ClockGate)
            mark_to_clock(gate.inputs[0]);
        else if (kind == CellKind::Comb)
            for (int input : gate.inputs)
                mark_to_clock(input);
    }

    // A held port at 0 that reaches a clock pin is a stopped clock (the
    // SPI clock in test mode)
    std::vector<std::string> clock_ports = protocol.clocks;
    for (const auto& port : netlist.ports) {
        auto held = protocol.held.find(port.name);
        bool listed = std::find(clock_ports.begin(), clock_ports.end(), port.name) != clock_ports.end();
        if (port.input && held != protocol.held.end() && held->second == 0 && to_clock[port.net] && !listed)
            clock_ports.push_back(port.name);
    }
    for (const auto& name : clock_ports)
        for (const auto& port : netlist.ports)
            if (port.name == name && port.input) {
                from_clock[port.net] = 1;
                stack.push_back(port.net);
            }
    while (!stack.empty()) {
        int net = stack.back();
        stack.pop_back();
        for (auto [g, position] : model.fanout[net]) {
            const Gate& gate = gates[g];
            CellKind kind = netlist.types[netlist.cells[gate.cell].type].kind;
            if (kind == CellKind::ScanFlop || (kind == CellKind::ClockGate && position != 0))
                continue;
            if (!from_clock[gate.output]) {
                from_clock[gate.output] = 1;
                stack.push_back(gate.output);
            }
        }
    }
    for (int net = 0; net < total; ++net)
        model.clock_net[net] = from_clock[net] && to_clock[net];

    // Clock-domain cells evaluate pulses
    for (auto& gate : gates) {
        CellKind kind = netlist.types[netlist.cells[gate.cell].type].kind;
        if (kind == CellKind::Comb && model.clock_net[gate.output]) {
            std::vector<int> clock_positions;
            for (size_t i = 0; i < gate.inputs.size(); ++i)
                if (model.clock_net[gate.inputs[i]])
                    clock_positions.push_back((int)i);
            gate.table = pulse_table(gate.table, (int)gate.inputs.size(), clock_positions);
        }
        for (size_t i = 0; i < gate.inputs.size(); ++i) {
            bool clock_pin = (kind == CellKind::ScanFlop && i == 4) || (kind == CellKind::ClockGate && i == 0)
                             || (kind == CellKind::Comb && model.clock_net[gate.output]);
            if (model.clock_net[gate.inputs[i]] && !clock_pin) {
                ++model.clock_data_pins;
                model.warnings.push_back("clock net " + model.names[gate.inputs[i]] + " read as data by " +
                                         netlist.cells[gate.cell].instance);
            }
        }
    }
    for (int net = 0; net < total; ++net)
        if (model.clock_net[net] && model.output_port_net[net]) {
            ++model.clock_data_pins;
            model.warnings.push_back("clock net " + model.names[net] + " drives an output port");
        }

    // Levels
    std::vector<int> pending(gates.size(), 0);
    std::vector<int> level(total, 0);
    std::vector<int> ready;
    for (size_t g = 0; g < gates.size(); ++g) {
        for (int input : gates[g].inputs)
            if (model.driver[input] >= 0)
                ++pending[g];
        if (pending[g] == 0)
            ready.push_back((int)g);
    }
    std::vector<int> order;
    while (!ready.empty()) {
        int g = ready.back();
        ready.pop_back();
        order.push_back(g);
        int top = 0;
        for (int input : gates[g].inputs)
            top = std::max(top, level[input]);
        gates[g].level = top + 1;
        level[gates[g].output] = top + 1;
        for (auto [next, position] : model.fanout[gates[g].output])
            if (--pending[next] == 0)
                ready.push_back(next);
    }
    if (order.size() != gates.size())
        throw Failure("combinational loop: " + std::to_string(gates.size() - order.size()) +
                      " cells cannot be levelized");

    // Renumber gates in level order
    std::stable_sort(order.begin(), order.end(), [&](int a, int b) {
        if (gates[a].level != gates[b].level)
            return gates[a].level < gates[b].level;
        return a < b;
    });
    std::vector<int> new_index(gates.size());
    model.gates.clear();
    for (size_t i = 0; i < order.size(); ++i) {
        new_index[order[i]] = (int)i;
        model.gates.push_back(gates[order[i]]);
    }
    for (auto& g : model.cell_gate)
        if (g >= 0)
            g = new_index[g];
    for (int net = 0; net < total; ++net) {
        if (model.driver[net] >= 0)
            model.driver[net] = new_index[model.driver[net]];
        for (auto& entry : model.fanout[net])
            entry.first = new_index[entry.first];
        std::sort(model.fanout[net].begin(), model.fanout[net].end());
    }
    model.max_level = 0;
    for (auto& gate : model.gates) {
        gate.cover = cover_for(model, gate.table, (int)gate.inputs.size());
        model.max_level = std::max(model.max_level, gate.level);
    }

    // Observation points
    for (int net = 0; net < total; ++net) {
        if (model.output_port_net[net] || model.next_net[net])
            model.observe_capture.push_back(net);
        if (model.memory_input_net[net])
            model.observe_memory.push_back(net);
    }

    // Port values per frame
    model.frame_port.assign(FrameCount, std::vector<int>(netlist.ports.size(), PortUnknown));
    std::set<std::string> free_names(protocol.free_capture.begin(), protocol.free_capture.end());
    std::set<std::string> known;
    for (const auto& port : netlist.ports)
        known.insert(port.name);
    auto check_names = [&](const std::map<std::string, int>& values, const std::string& what) {
        for (const auto& entry : values)
            if (!known.count(entry.first))
                throw Failure("protocol " + what + " names port " + entry.first + ", which the circuit lacks");
    };
    check_names(protocol.held, "held");
    check_names(protocol.shift, "shift");
    check_names(protocol.capture, "capture");
    check_names(protocol.reset_capture, "reset_capture");
    for (const auto& name : free_names)
        if (!known.count(name))
            throw Failure("protocol free_capture names port " + name + ", which the circuit lacks");
    bool clock_found = false;
    for (size_t p = 0; p < netlist.ports.size(); ++p) {
        const Port& port = netlist.ports[p];
        if (!port.input)
            continue;
        auto value_in = [&](const std::map<std::string, int>& values, int otherwise) {
            auto held = protocol.held.find(port.name);
            if (held != protocol.held.end())
                return held->second;
            auto found = values.find(port.name);
            return found != values.end() ? found->second : otherwise;
        };
        bool is_clock = port.name == protocol.clock;
        clock_found |= is_clock;
        bool is_free = free_names.count(port.name) > 0;
        if (is_free)
            model.free_ports.push_back((int)p);

        // A clock port carries a pulse (1) or none (0) in every frame
        int capture = value_in(protocol.capture, is_free ? PortFree : PortUnknown);
        int reset = value_in(protocol.reset_capture, PortUnknown);
        int shift = value_in(protocol.shift, PortUnknown);
        if (is_clock) {
            capture = 1;
            reset = 0;
            shift = 1;
        }
        if (!is_free && capture == PortUnknown)
            model.warnings.push_back("input port " + port.name + " has no capture value and is not free");
        model.frame_port[FrameCapture][p] = capture;
        model.frame_port[FrameReset][p] = reset;
        model.frame_port[FrameShift][p] = shift;
        model.frame_port[FrameMemory][p] = capture;
        bool constrained = protocol.held.count(port.name) || protocol.capture.count(port.name) || is_clock;
        model.frame_port[FramePins][p] = constrained ? PortFree : capture;
        model.frame_port[FrameAll][p] = constrained ? PortFree : capture;
    }
    if (!clock_found)
        throw Failure("protocol clock " + protocol.clock + " is not an input port");
    for (const std::string& name : {protocol.scan_enable, protocol.reset}) {
        bool found = false;
        for (size_t p = 0; p < netlist.ports.size(); ++p)
            found |= netlist.ports[p].input && netlist.ports[p].name == name;
        if (!found)
            throw Failure("protocol port " + name + " is not an input port");
    }
}

}  // namespace atpg
