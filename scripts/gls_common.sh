# Shared steps of the gate-level simulations, sourced by their scripts
# The caller sets WORK and defines fail.

# Netlist copy for simulation
# The clock tree stages name some buffers after the net they drive, which
# Verilog does not allow in one module, so such an instance gets a suffix.
gls_netlist() {
  local source=$1 copy=$2
  [[ -s $source ]] || fail "netlist $source does not exist or is empty"
  python3 - "$source" "$copy" <<'PYTHON' || fail "cannot copy $source"
import re
import sys

text = open(sys.argv[1]).read()
nets = set(re.findall(r"^ (?:wire|input|output)(?: \[[^\]]*\])? (\S+)\s*;", text, re.M))
renamed = 0

def rename(match):
    global renamed
    if match.group(2) in nets:
        renamed += 1
        return f"{match.group(1)}{match.group(2)}_cell{match.group(3)}"
    return match.group(0)

text = re.sub(r"^( [A-Za-z]\w* +)(\S+)( +\()", rename, text, flags=re.M)
open(sys.argv[2], "w").write(text)
print(f"{sys.argv[1]}: {renamed} instances renamed")
PYTHON
}

# Cell models from the Liberty functions
# Yosys writes every flop as a plain always block without an initial value,
# so Icarus starts it at X.
gls_cell_models() {
  command -v yosys >/dev/null || fail "yosys is not installed"
  [[ -n ${FLOW_HOME:-} ]] || fail "FLOW_HOME is not set"
  local lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
  local reads="" vt lib cell
  for vt in LVT RVT SLVT; do
    for lib in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
      SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
      [[ -e $lib_dir/asap7sc7p5t_$lib ]] || fail "$lib_dir/asap7sc7p5t_$lib does not exist"
      reads+="read_liberty -overwrite -ignore_miss_func $lib_dir/asap7sc7p5t_$lib; "
    done
  done
  yosys -q -l "$WORK/cells.log" -p "$reads write_verilog -noattr $WORK/cells.v" >/dev/null \
    || fail "cell models failed, see $WORK/cells.log"

  # Tap, filler and decap cells have no signal pins and get an empty module.
  # Any other cell without a model is an error, which also catches the clock
  # gates, whose Liberty has no function.
  grep -ho '^module [A-Za-z0-9_]*' "$WORK/cells.v" tb/fakeram_256x128.sv "$@" | awk '{print $2}' \
    | sort -u >"$WORK/defined.txt"
  grep -hoE '^ [A-Za-z][A-Za-z0-9_]* +[^ ]+ +\(' "$@" | awk '{print $1}' | sort -u >"$WORK/used.txt"
  : >"$WORK/stubs.v"
  for cell in $(comm -23 "$WORK/used.txt" "$WORK/defined.txt"); do
    if [[ $cell =~ ^(TAPCELL|FILLER|DECAP) ]] && ! grep -hE "^ $cell +[^ ]+ +\([^)]" "$@" >/dev/null; then
      printf 'module %s ();\nendmodule\n' "$cell" >>"$WORK/stubs.v"
    else
      fail "no simulation model for $cell"
    fi
  done
}
