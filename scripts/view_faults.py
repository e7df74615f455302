#!/usr/bin/env python3
"""python3 scripts/view_faults.py VIEW_DIR FAULT_DIR: faulty copies of the views, one fault each."""
import os
import re
import sys

import klayout.db as db


def write(path, text):
    with open(path, "w") as out:
        out.write(text)
    print("fault: %s" % path)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    view_dir, fault_dir = sys.argv[1:]
    os.makedirs(fault_dir, exist_ok=True)

    # database cut short
    with open(os.path.join(view_dir, "cbr_slice.odb"), "rb") as source:
        data = source.read(1 << 20)
    with open(os.path.join(fault_dir, "short.odb"), "wb") as out:
        out.write(data)
    print("fault: %s" % os.path.join(fault_dir, "short.odb"))

    # abstract without the pin clk, and abstract with the notch still blocked
    lef = open(os.path.join(view_dir, "cbr_slice.lef")).read()
    lef_without_clk, count = re.subn(r"^  PIN clk\n.*?^  END clk\n", "", lef, flags=re.S | re.M)
    if count != 1:
        sys.exit("view_faults: no pin clk in the abstract")
    write(os.path.join(fault_dir, "no_clk.lef"), lef_without_clk)
    whole = open(os.path.join(view_dir, "check", "cbr_slice_whole.lef")).read()
    write(os.path.join(fault_dir, "whole.lef"), whole)

    # slow model with scan_en as an output
    lib = open(os.path.join(view_dir, "cbr_slice_slow.lib")).read()
    lib_flipped, count = re.subn(r'(pin\s*\(\s*"?scan_en"?\s*\)\s*\{.*?direction\s*:\s*)input', r"\1output", lib, count=1, flags=re.S)
    if count != 1:
        sys.exit("view_faults: no input pin scan_en in the slow model")
    write(os.path.join(fault_dir, "scan_en_output.lib"), lib_flipped)

    # GDS without the label of rst_n
    layout = db.Layout()
    layout.read(os.path.join(view_dir, "cbr_slice.gds"))
    top = layout.top_cell()
    removed = 0
    for layer_index in layout.layer_indexes():
        for shape in list(top.shapes(layer_index).each(db.Shapes.STexts)):
            if shape.text_string == "rst_n":
                top.shapes(layer_index).erase(shape)
                removed += 1
    if not removed:
        sys.exit("view_faults: no label rst_n in the GDS")
    layout.write(os.path.join(fault_dir, "no_rst_n_label.gds"))
    print("fault: %s" % os.path.join(fault_dir, "no_rst_n_label.gds"))

    # functional constraints without the hold exception of the reset pins
    sdc = open(os.path.join(view_dir, "cbr_slice_func.sdc")).read()
    sdc_cut, count = re.subn(r"^set_false_path -hold\\\n\s+-from \[list \[get_ports \{rst_csr_n\}\]\\\n\s+\[get_ports \{rst_n\}\]\]\n",
                             "", sdc, flags=re.M)
    if count != 1:
        sys.exit("view_faults: no hold exception of the reset pins in the functional constraints")
    write(os.path.join(fault_dir, "no_reset_false_path.sdc"), sdc_cut)

    # parasitics without the first net that has a load
    spef = open(os.path.join(view_dir, "cbr_slice.spef")).read()
    match = re.search(r"^\*D_NET .*?^\*END\n", spef, flags=re.S | re.M)
    if not match:
        sys.exit("view_faults: no net in the parasitics")
    write(os.path.join(fault_dir, "one_net_less.spef"), spef[:match.start()] + spef[match.end():])


if __name__ == "__main__":
    main()
