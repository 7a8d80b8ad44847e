"""Simulator runs of the project's own checks, through the tool fragment tools/checks.mk."""

import json
import os
import re
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = 'carrier_recovery'
SRAM = 'RM_IHPSG13_1P_512x64_c2_bm_bist'


class SimulationError(Exception):
    pass


# The top's pins and its instance, for the benches that the checks write.
DUT = """    logic clk;
    logic rst_n;
    logic in_valid;
    logic [9:0] in_i;
    logic [9:0] in_q;
    logic reg_clk;
    logic reg_rst_n;
    logic reg_req;
    logic reg_write;
    logic [7:0] reg_addr;
    logic [31:0] reg_wdata;
    logic reg_ack;
    logic [31:0] reg_rdata;
    logic test_mode;
    logic scan_en;
    logic [8:0] scan_in;
    logic [8:0] scan_out;
    logic out_valid;
    logic [9:0] out_i;
    logic [9:0] out_q;
    logic out_slot_start;
    logic out_pilot;
    logic out_header;

    carrier_recovery dut (
        .clk(clk),
        .rst_n(rst_n),
        .in_valid(in_valid),
        .in_i(in_i),
        .in_q(in_q),
        .reg_clk(reg_clk),
        .reg_rst_n(reg_rst_n),
        .reg_req(reg_req),
        .reg_write(reg_write),
        .reg_addr(reg_addr),
        .reg_wdata(reg_wdata),
        .reg_ack(reg_ack),
        .reg_rdata(reg_rdata),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .out_valid(out_valid),
        .out_i(out_i),
        .out_q(out_q),
        .out_slot_start(out_slot_start),
        .out_pilot(out_pilot),
        .out_header(out_header)
    );
"""


def kit_models():
    if 'PDK_ROOT' not in os.environ:
        raise SimulationError('PDK_ROOT is not set')
    kit = Path(os.environ['PDK_ROOT']) / 'ihp-sg13g2/libs.ref'
    models = [
        kit / f'sg13g2_sram/verilog/{SRAM}.v',
        kit / 'sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v',
        kit / 'sg13g2_stdcell/verilog/sg13g2_stdcell.v',
        kit / 'sg13g2_stdcell/verilog/sg13g2_udp.v',
    ]
    for model in models:
        if not model.is_file():
            raise SimulationError(f'missing kit model {model}')
    return models


def design():
    return json.loads((ROOT / 'design.json').read_text())


def rtl_files():
    return [ROOT / name for name in design()['files']]


def bench_files():
    return [ROOT / name for name in design()['bench']['files']]


def clock_period_ns():
    return float(design()['clocks'][0]['period_ns'])


# The SRAM model takes its functional form, which reads and writes on the
# clock edge without the timing-check wrapper.
def write_list(path, sources):
    path.parent.mkdir(parents=True, exist_ok=True)
    for source in sources:
        if not Path(source).is_file():
            raise SimulationError(f'missing source {source}')
    lines = ['+define+FUNCTIONAL'] + [str(source) for source in sources]
    path.write_text('\n'.join(lines) + '\n')
    return path


def run(file_list, top, log, plusargs=(), netlist=False, activity=None):
    """Runs the simulator, with its output in log, and returns its exit status.

    activity is (saif, scope, from_ps, to_ps) for a switching activity dump."""
    command = ['make', '-s', '--no-print-directory', '-f', str(ROOT / 'tools/checks.mk'), 'checks-sim',
               f'FILES={file_list}', f'TOP={top}', f'ARGS={" ".join(plusargs)}']
    if netlist:
        command.append('NETLIST=1')
    if activity:
        saif, scope, start, end = activity
        command += [f'ACTIVITY={saif}', f'SCOPE={scope}', f'FROM_PS={start}', f'TO_PS={end}']
    log.parent.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ)
    environment.pop('MAKEFLAGS', None)
    environment.pop('MFLAGS', None)
    with open(log, 'w') as stream:
        result = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment)
    # make reports the simulator's own status in its last line.
    found = re.search(r'make(?:\[\d+\])?: \*\*\* \[[^]]*checks-sim\] Error (\d+)\s*$',
                      Path(log).read_text(errors='replace'))
    return int(found.group(1)) if result.returncode and found else result.returncode


def snapshot(paths, folder):
    """Copies of layout files, taken together, and an error if any changed meanwhile."""
    folder.mkdir(parents=True, exist_ok=True)
    stamps = [path.stat().st_mtime_ns for path in paths]
    copies = [Path(shutil.copyfile(path, folder / path.name)) for path in paths]
    if stamps != [path.stat().st_mtime_ns for path in paths]:
        raise SimulationError(f'{" ".join(str(path) for path in paths)} changed while they were copied')
    return copies


def lines(log):
    return Path(log).read_text(errors='replace').splitlines() if Path(log).is_file() else []
