import gzip
import os

# drop the condition of the clock gates' CLK to GCLK fall arc, as sign-off does.
# With scan_en held at 1 in shift mode that condition is true, and the timer then
# disables the gate's unconditional rise arc, so every gated register loses its
# rising clock edge and its paths vanish from the report.
GATE_CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def gate_views(libs, folder):
    os.makedirs(folder, exist_ok=True)
    views = []
    for lib in libs.split():
        if "_SEQ_" not in os.path.basename(lib):
            views.append(lib)
            continue
        view = os.path.join(folder, os.path.basename(lib).removesuffix(".gz"))
        opener = gzip.open if lib.endswith(".gz") else open
        with opener(lib, "rt") as handle:
            lines = handle.read().splitlines(keepends=True)
        kept = []
        dropped = 0
        for line in lines:
            if line.strip() == GATE_CONDITION and kept and kept[-1].strip() == "timing_type : combinational_fall;":
                dropped += 1
                continue
            kept.append(line)
        if not dropped:
            raise ValueError(f"{lib}: no clock gate condition to drop")
        with open(view + ".new", "w") as handle:
            handle.writelines(kept)
        os.replace(view + ".new", view)
        views.append(view)
    return " ".join(views)
