import glob
import json
import sys

RTL = {
    "rtu_lane": ["rtl/common", "rtl/lane"],
    "rtu_node_cache": ["rtl/common", "rtl/node_cache"],
    "isabelline_rtu": ["rtl/common", "rtl/lane", "rtl/node_cache", "rtl/top"],
}
MACROS = {
    "rtu_lane": ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64"],
    "rtu_node_cache": ["fakeram7_64x256", "fakeram_32x46"],
    "isabelline_rtu": ["fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64", "fakeram_32x46",
                       "rtu_lane", "rtu_node_cache"],
}
TOP_BENCH = ["tb/top/isabelline_rtu_tb.sv"]
TOP_PLUSARGS = [
    "+test=workload",
]


def sources(folders):
    files = []
    for folder in folders:
        files += sorted(glob.glob(folder + "/*.sv"))
    return files


def bench_files(folder):
    packages = sorted(glob.glob(folder + "/*_pkg.sv"))
    main = sorted(glob.glob(folder + "/*_tb.sv"))
    rest = sorted(set(glob.glob(folder + "/*.sv")) - set(main) - set(packages))
    return packages + rest + main


def clocks(level):
    entries = [{"port": "clk", "period_ns": 1.25, "target_ns": 1.25}]
    if level == "isabelline_rtu":
        entries.append({"port": "axi_clk", "period_ns": 2.5, "target_ns": 2.5})
    return entries


def design(level, plusargs):
    top_files = sources(RTL["isabelline_rtu"])
    models = sorted(f for f in glob.glob("tb/macros/*.sv") if "ICG" not in f)
    entry = {
        "top": level,
        "files": sources(RTL[level]),
        "inc": [],
        "clocks": clocks(level),
        "reset": {"port": "rst_n", "active": "low", "sync": True},
        "spec": "doc/specification.rst",
        "model": "model/traverse.py",
        "macros": MACROS[level],
        "platform": "asap7",
        "flow": {"config": "flow/%s/setup.tcl" % level, "sdc": ["constraints/%s.sdc" % level]},
        "goal": {"figure": "area", "claimed": None},
        "lineage": {"kind": "own", "documents": []},
    }
    if level == "isabelline_rtu":
        entry["more_resets"] = [{"port": "axi_rst_n", "active": "low", "sync": True}]
        entry["bench"] = {
            "top": "isabelline_rtu_tb",
            "files": models + bench_files("tb/top"),
            "inc": [],
            "data": ["tests/cases"],
            "timescale": "1ns/1ps",
            "seconds": 10,
            "plusargs": plusargs["top"],
        }
    elif level == "rtu_lane":
        others = [f for f in top_files if f not in entry["files"]]
        entry["bench"] = {
            "top": "isabelline_rtu_tb",
            "files": models + others + bench_files("tb/top"),
            "inc": [],
            "data": ["tests/cases"],
            "timescale": "1ns/1ps",
            "seconds": 10,
            "instance": "dut.u_lane0",
            "plusargs": plusargs["top"],
        }
    else:
        entry["bench"] = {
            "top": "rtu_node_cache_tb",
            "files": models + bench_files("tb/node_cache"),
            "inc": [],
            "data": [],
            "seconds": 10,
            "plusargs": plusargs["node_cache"],
        }
    return entry


def main():
    plusargs = json.load(open("designs/plusargs.json"))
    for level in RTL:
        with open("designs/%s.json" % level, "w") as out:
            json.dump(design(level, plusargs), out, indent=2)
            out.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
