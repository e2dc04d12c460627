import re
import sys
from pathlib import Path


def group_end(text, start):
    depth = 0
    for i in range(text.index("{", start), len(text)):
        depth += {"{": 1, "}": -1}.get(text[i], 0)
        if depth == 0:
            return i + 1
    raise ValueError("unbalanced group")


def move_pin(text):
    start = text.index("PIN cfg_clk\n")
    rect = re.compile(r"RECT\s+([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+) ;").search(text, start)
    x1, y1, x2, y2 = (float(value) for value in rect.groups())
    return text[:rect.start()] + f"RECT  {x1 + 0.216:g} {y1:g} {x2 + 0.216:g} {y2:g} ;" + text[rect.end():]


def shift_arc(text, delta):
    start = text.index('pin("cfg_out_ack")')
    values = re.compile(r'values\("([^"]*)"\)').search(text, text.index("cell_rise(", start))
    shifted = ",".join(f"{float(value) + delta:.5f}" for value in values.group(1).split(","))
    return text[:values.start(1)] + shifted + text[values.end(1):]


def remove_pin(text):
    start = text.index('    pin("cfg_in_write")')
    return text[:start] + text[group_end(text, start):].lstrip("\n")


def scale_capacitance(text):
    start = text.index('pin("cfg_in_valid")')
    capacitance = re.compile(r"capacitance : ([\d.]+);").search(text, start)
    return text[:capacitance.start(1)] + f"{float(capacitance.group(1)) * 1.05:.4f}" + text[capacitance.end(1):]


def truncate(text):
    lines = text.splitlines(keepends=True)
    return "".join(lines[:len(lines) // 2])


def retype_last_instance(text):
    instance = list(re.finditer(r"^ (\w+) (\S+) \(", text, re.M))[-1]
    new_type = "BUFx16f_ASAP7_75t_R" if instance.group(1) != "BUFx16f_ASAP7_75t_R" else "BUFx12f_ASAP7_75t_R"
    return text[:instance.start(1)] + new_type + text[instance.end(1):]


def rename_port(text):
    if text.count(" input scan_en;") != 1:
        raise ValueError("no single scan_en declaration")
    return text.replace(" input scan_en;", " input scan_enable;")


def behavioral_statement(text):
    end = text.rindex("endmodule")
    return text[:end] + " initial $finish;\n" + text[end:]


def append_line(line):
    return lambda text: text + line + "\n"


EDITS = {
    "move_pin": move_pin,
    "shift_arc_3ps": lambda text: shift_arc(text, 3.0),
    "shift_arc_small": lambda text: shift_arc(text, 0.3),
    "remove_pin": remove_pin,
    "scale_capacitance": scale_capacitance,
    "truncate": truncate,
    "retype_last_instance": retype_last_instance,
    "rename_port": rename_port,
    "behavioral_statement": behavioral_statement,
    "append_sdc_command": append_line("set_max_fanout 20 [current_design]"),
    "append_spef_comment": append_line("// extracted again"),
}

edit, path = sys.argv[1], Path(sys.argv[2])
before = path.read_text()
after = EDITS[edit](before)
if after == before:
    sys.exit(f"{edit} left {path} as it was")
path.write_text(after)
