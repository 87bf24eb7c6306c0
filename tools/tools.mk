# ------------------------------------------------------------------
# tools.mk  synthesis, layout, equivalence and simulation tools
# ------------------------------------------------------------------

# ------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------

SYNTH_TOOL      = gatesyn
SYNTH_SCRIPT    = tools/synth.tcl
SYNTH_RUN       = $(SYNTH_TOOL) $(SYNTH_SCRIPT)

# ------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------

PNR_TOOL        = laypnr
PNR_RUN         = $(PNR_TOOL) -exit -no_init -no_splash -threads $(THREADS)

# repair_design leaves the nets of ports under case analysis unbuffered
# unless told; scan_en is one and reaches every scan flop
PNR_CASE_PORTS  = -case_ports

# The global router's tables of track use by layer, taken from its log
PNR_CONGESTION  = sed -n '/Final congestion report/,/Total wirelength/p'

# The router's tightest area line in that table: box in um, fill in
# percent and share of the die above full
PNR_TIGHTEST    = Tightest area \(([0-9.]+), ([0-9.]+)\) \(([0-9.]+), ([0-9.]+)\) um: ([0-9.]+)% .*; ([0-9.]+)% of the die is above 100%

# Warnings of the timer that mean an SDC line matched nothing
PNR_UNMATCHED   = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473

# ------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------

EQUIV_TOOL      = eqcheck
EQUIV_RUN       = tools/equiv.sh
EQUIV_WALL      = 900

# Sequential equivalence from reset of one mutated RTL copy (make mutant-equiv)
MUTANT_EQUIV_RUN = tools/mutant_equiv.sh

# ------------------------------------------------------------------
# Simulation
# ------------------------------------------------------------------

SIM_TOOL        = poppy
SIM_RUN         = $(SIM_TOOL) sim -nospecify --threads $(THREADS) --build-threads $(THREADS) --top

