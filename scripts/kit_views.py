"""The kit's Liberty and LEF views of one corner, as sign-off reads them"""

from pathlib import Path

MACROS = ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x32", "fakeram7_128x64", "fakeregfile_64x64"]


def corner_files(platform, corner):
    """Return the LEFs and Liberty files of a corner, and the paths that are missing"""
    lib = Path(platform) / "lib" / "NLDM"
    lef = Path(platform) / "lef"
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        libs += [lib / f"asap7sc7p5t_AO_{vt}_{corner}_nldm_211120.lib.gz",
                 lib / f"asap7sc7p5t_INVBUF_{vt}_{corner}_nldm_220122.lib.gz",
                 lib / f"asap7sc7p5t_OA_{vt}_{corner}_nldm_211120.lib.gz",
                 lib / f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib",
                 lib / f"asap7sc7p5t_SIMPLE_{vt}_{corner}_nldm_211120.lib.gz"]
    libs += [lib / f"{macro}.lib" for macro in MACROS]
    lefs = [lef / "asap7_tech_1x_201209.lef"]
    lefs += [lef / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
    lefs += [lef / f"{macro}.lef" for macro in MACROS]
    missing = [str(path) for path in libs + lefs if not path.is_file()]
    return lefs, libs, missing
