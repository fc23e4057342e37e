# Icarus run with a verdict line
import subprocess
import time


def simulate(out, seed, prefix):
    """Run out/bench.vvp, echo and log its output, and return (seconds, exit code, verdict line or None)."""
    started = time.time()
    verdict = None
    with open(f"{out}/run.log", "w") as log:
        simulation = subprocess.Popen(["stdbuf", "-oL", "vvp", "-n", f"{out}/bench.vvp", f"+seed={seed}"],
                                      stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in simulation.stdout:
            log.write(line)
            print(line, end="", flush=True)
            if line.startswith(prefix):
                verdict = line.strip()
        simulation.wait()
    return time.time() - started, simulation.returncode, verdict
