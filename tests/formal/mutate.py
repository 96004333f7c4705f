import pathlib
import sys

# mutant name: source, module, then (line, text on that line, replacement or None to drop the line)
MUTANTS = {
    "left_sorter_9": ("rtl/left_sorter.sv", "left_sorter", [
        (34, "load_valid <= '0;", "load_valid <= 16'h0800;"),
    ]),
    "left_sorter_9_bad": ("rtl/left_sorter.sv", "left_sorter", [
        (34, "load_valid <= '0;", "load_valid <= 16'h0001;"),
    ]),
    "window_loader_95": ("rtl/window_loader.sv", "window_loader", [
        (106, "if (can_load) begin", "upper_this <= next_window[4:1];\n                    if (can_load) begin"),
        (114, "upper_this <= next_window[4:1];", None),
    ]),
    "window_loader_100": ("rtl/window_loader.sv", "window_loader", [
        (86, "assign loaded = !left_active", "assign loaded = !1'b0"),
    ]),
    "calibration_registers_102": ("rtl/calibration_registers.sv", "calibration_registers", [
        (630, "read_selected <= 1'b0;", None),
        (633, "read_selected <= read_decoded;", None),
        (635, "end", "end\n\n  always_ff @(posedge clk) begin\n    read_selected <= read_decoded;\n  end"),
    ]),
}

target = pathlib.Path(sys.argv[1])
target.mkdir(parents=True, exist_ok=True)

for name, (source, module, edits) in MUTANTS.items():
    lines = pathlib.Path(source).read_text().split("\n")

    # the copy gets its own module name, so that both versions elaborate together
    if lines[0] != f"module {module} (":
        sys.exit(f"{source}:1: expected 'module {module} ('")
    lines[0] = f"module {module}_mutant ("

    # a line that has moved stops the run, since the copy would silently be the original
    for number, text, replacement in edits:
        if text not in lines[number - 1]:
            sys.exit(f"{source}:{number}: '{text}' not found")
        if replacement is None:
            lines[number - 1] = None
        else:
            lines[number - 1] = lines[number - 1].replace(text, replacement)

    (target / f"{name}.sv").write_text("\n".join(line for line in lines if line is not None))
