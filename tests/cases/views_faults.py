import argparse
import os
import re
import shutil
from pathlib import Path

import klayout.db as kdb


def fast_model_slow(views, out):
    # the fault that several corners in one session give: the fast model with the slow corner's delays
    text = (views / "drm_demap_slow.lib").read_text()
    text = text.replace("library (drm_demap_slow)", "library (drm_demap_fast)", 1)
    text = re.sub(r"nom_voltage\s*:\s*[\d.]+;", "nom_voltage                    : 1.32;", text, count=1)
    text = re.sub(r"nom_temperature\s*:\s*[-\d.]+;", "nom_temperature                : -40.0;", text, count=1)
    (out / "drm_demap_fast.lib").write_text(text)


def lef_pin_missing(views, out):
    text = (views / "drm_demap.lef").read_text()
    text, count = re.subn(r"^  PIN s_dec_ready\n.*?^  END s_dec_ready\n", "", text, flags=re.S | re.M)
    assert count == 1
    (out / "drm_demap.lef").write_text(text)


def typ_spef_empty(views, out):
    (out / "drm_demap_typ.spef").write_text("")


def without_diodes(text):
    text, count = re.subn(r"^ sg13g2_antennanp \S+ \(.*?\);\n", "", text, flags=re.S | re.M)
    assert count
    return text


def logical_diodes_lost(views, out):
    # the logical netlist as the views wrote it before it kept the antenna diodes
    (out / "drm_demap.v").write_text(without_diodes((views / "drm_demap.v").read_text()))


def physical_diodes_lost(views, out):
    (out / "drm_demap_physical.v").write_text(without_diodes((views / "drm_demap_physical.v").read_text()))


def fast_spef_slow(views, out):
    os.link(views / "drm_demap_slow.spef", out / "drm_demap_fast.spef")


def fast_sdc_slow(views, out):
    # the reference registers of the slow corner at the fast one, as a single SDC for every corner gives
    for mode in ("func", "shift"):
        os.link(views / f"drm_demap_{mode}_slow.sdc", out / f"drm_demap_{mode}_fast.sdc")


def gds_vias_lost(views, out):
    # what a DEF streamed without the technology LEF gives: the routing keeps its wires and loses its vias
    layout = kdb.Layout()
    layout.read(str(views / "drm_demap.gds"))
    top = layout.top_cell()
    vias = [cell.cell_index() for cell in layout.each_cell() if re.match(r"VIA_Via\d_", cell.name)]
    for instance in [instance for instance in top.each_inst() if instance.cell_index in vias]:
        instance.delete()
    for index in vias:
        layout.delete_cell(index)
    layout.write(str(out / "drm_demap.gds"))


FAULTS = {"fast_model_slow": (("drm_demap_fast.lib",), fast_model_slow),
          "lef_pin_missing": (("drm_demap.lef",), lef_pin_missing),
          "typ_spef_empty": (("drm_demap_typ.spef",), typ_spef_empty),
          "gds_vias_lost": (("drm_demap.gds",), gds_vias_lost),
          "logical_diodes_lost": (("drm_demap.v",), logical_diodes_lost),
          "physical_diodes_lost": (("drm_demap_physical.v",), physical_diodes_lost),
          "fast_spef_slow": (("drm_demap_fast.spef",), fast_spef_slow),
          "fast_sdc_slow": (("drm_demap_func_fast.sdc", "drm_demap_shift_fast.sdc"), fast_sdc_slow)}


def main():
    parser = argparse.ArgumentParser(description="Copies of the views, each with one planted fault.")
    parser.add_argument("views", type=Path)
    parser.add_argument("out", type=Path)
    parser.add_argument("faults", nargs="+", choices=FAULTS)
    arguments = parser.parse_args()
    for name in arguments.faults:
        faulted, plant = FAULTS[name]
        out = arguments.out / name
        shutil.rmtree(out, ignore_errors=True)
        out.mkdir(parents=True)
        for path in arguments.views.iterdir():
            if path.is_file() and path.name not in faulted:
                os.link(path, out / path.name)
        plant(arguments.views, out)
        print(f"{name}: {', '.join(faulted)} planted in {out}")


if __name__ == "__main__":
    main()
