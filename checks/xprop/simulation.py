# ------------------------------------------------------------------
# simulation.py  simulator runs and kit cell models for own checks
# ------------------------------------------------------------------

import os
import re
import shlex
import subprocess
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parents[2]
MACRO_MODELS = [REPOSITORY / "tb" / "fakeram_256x64.sv", REPOSITORY / "tb" / "fakeram_256x128.sv"]


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Kit cell models
# ------------------------------------------------------------------

def kit_model_dir():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    folder = flow_home / "platforms" / "asap7" / "verilog" / "stdcell"
    files = sorted(folder.glob("asap7sc7p5t_*_RVT_*.v"))
    if not files:
        raise CheckError(f"no ASAP7 cell models in {folder}")
    return files


def netlist_vt_tags(text):
    return sorted(set(re.findall(r"_ASAP7_75t_([A-Z]+)\b", text)))


def write_cell_models(path, tags):
    """Writes the kit's RVT cell models once for every threshold tag asked for.

    The kit ships simulation models of its RVT cells only. The other
    thresholds have the same function, so the models are copied under
    their names into the build folder and never committed.
    """
    sources = [source.read_text() for source in kit_model_dir()]
    parts = []
    for tag in tags:
        for text in sources:
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{tag}", text))
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(parts))
    return path


def macro_models():
    missing = [str(model) for model in MACRO_MODELS if not model.is_file()]
    if missing:
        raise CheckError(f"missing macro models: {' '.join(missing)}")
    return MACRO_MODELS


# ------------------------------------------------------------------
# Simulator
# ------------------------------------------------------------------

def simulator_command():
    command = os.environ.get("SIM_RUN", "").strip()
    if not command:
        raise CheckError("SIM_RUN is not set; it names the simulator command that takes a top and -f FILES")
    return shlex.split(command)


def simulate(top, files, work, log_name, timeout):
    """Compiles and runs the files in four states, returning the exit code and output."""
    work.mkdir(parents=True, exist_ok=True)
    file_list = work / f"{log_name}.f"
    file_list.write_text("".join(f"{Path(name).resolve()}\n" for name in files))
    command = simulator_command() + [top, "-f", str(file_list.resolve())]
    log = work / f"{log_name}.log"
    try:
        result = subprocess.run(command, cwd=work, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CheckError(f"simulation {log_name} ran past {timeout} s")
    except OSError as error:
        raise CheckError(f"simulator did not start: {error}")
    output = result.stdout + result.stderr
    log.write_text(" ".join(command) + "\n" + output)
    return result.returncode, output, log
