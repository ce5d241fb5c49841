// Yosys pass gate_hold: hold multiplexers kept behind the clock gates of clockgate
#include "kernel/yosys.h"
#include "kernel/sigtools.h"
#include "kernel/ff.h"

USING_YOSYS_NAMESPACE
PRIVATE_NAMESPACE_BEGIN

struct GateHoldPass : public Pass {
	GateHoldPass() : Pass("gate_hold", "keep the hold multiplexers of flops behind clock gates") { }
	void help() override
	{
		log("\n");
		log("    gate_hold <ce>:<gclk> [selection]\n");
		log("\n");
		log("Every flop clocked from the <gclk> output of a selected clock gate gets the\n");
		log("gate's <ce> input back as its own enable, so that the flop keeps the hold\n");
		log("multiplexer that it had before 'clockgate'. A flop with a synchronous reset\n");
		log("resets only when enabled, as 'clockgate' requires.\n");
		log("\n");
	}
	void execute(std::vector<std::string> args, RTLIL::Design *design) override
	{
		log_header(design, "Executing GATE_HOLD pass.\n");
		if (args.size() < 2 || args[1].find(':') == std::string::npos)
			log_cmd_error("Expected <ce>:<gclk>.\n");
		size_t colon = args[1].find(':');
		IdString ce_pin = RTLIL::escape_id(args[1].substr(0, colon));
		IdString gclk_pin = RTLIL::escape_id(args[1].substr(colon + 1));
		extra_args(args, 2, design);

		int gates = 0;
		int flops = 0;
		for (auto module : design->selected_modules()) {
			SigMap sigmap(module);
			dict<SigBit, SigBit> enable_of;
			dict<SigBit, Cell*> gate_of;
			dict<SigBit, std::vector<Cell*>> flops_of;
			for (auto cell : module->selected_cells()) {
				if (!cell->hasPort(ce_pin) || !cell->hasPort(gclk_pin))
					log_error("%s.%s has no ports %s and %s.\n", log_id(module), log_id(cell), log_id(ce_pin), log_id(gclk_pin));
				enable_of[sigmap(cell->getPort(gclk_pin))[0]] = sigmap(cell->getPort(ce_pin))[0];
				gate_of[sigmap(cell->getPort(gclk_pin))[0]] = cell;
				gates++;
			}
			std::vector<Cell*> candidates;
			for (auto cell : module->cells())
				if (cell->is_builtin_ff())
					candidates.push_back(cell);
			for (auto cell : candidates) {
				FfData ff(nullptr, cell);
				if (!ff.has_clk || ff.has_ce)
					continue;
				auto found = enable_of.find(sigmap(ff.sig_clk[0]));
				if (found == enable_of.end())
					continue;
				if (!ff.pol_clk)
					log_error("%s.%s is clocked on the falling edge of a gate.\n", log_id(module), log_id(cell));
				ff.has_ce = true;
				ff.sig_ce = found->second;
				ff.pol_ce = true;
				if (ff.has_srst)
					ff.ce_over_srst = true;
				flops_of[found->first].push_back(cell);
				ff.emit();
				flops++;
			}
			log("Clock gates from synthesis: gate, enable, flop count, flops\n");
			for (auto &it : gate_of) {
				auto &group = flops_of[it.first];
				log("  %s %s %d", log_id(it.second), log_signal(enable_of[it.first]), GetSize(group));
				for (auto flop : group)
					log(" %s", log_id(flop));
				log("\n");
			}
		}
		log("Kept the hold multiplexers of %d flops behind %d clock gates.\n", flops, gates);
	}
} GateHoldPass;

PRIVATE_NAMESPACE_END
