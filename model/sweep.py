import argparse
import multiprocessing
import os
import sys
import time

# one BLAS thread per worker process
os.environ.setdefault("OMP_NUM_THREADS", "1")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "1")
os.environ.setdefault("MKL_NUM_THREADS", "1")

import numpy as np

import qam_signal
import ske_model

LIMIT = 1.0 / 32
QUICK_SKEWS = [-0.9, -0.55, -0.25, 0.0, 0.2, 0.45, 0.9]


def skew_grid(step=0.05):
    count = int(round(1.8 / step))
    return [round(-0.9 + index * step, 4) for index in range(count + 1)]


def seed_of(size, skew_index, repeat):
    return 1_000_000 * size + 1000 * skew_index + repeat


def run_case(args):
    size, skew_index, skew, repeat, fine_step, options = args
    i_samples, q_samples = qam_signal.qam16_window(skew, seed_of(size, skew_index, repeat), **options)
    result = ske_model.search(i_samples, q_samples, count=size, fine_step=fine_step)
    word = result["skew"]
    return {"size": size, "skew": skew, "repeat": repeat, "fine_step": result["settings"]["fine_step"],
            "word": word, "error": word / 2**14 + skew, "flag": result["flag"]}


def main(argv=None):
    parser = argparse.ArgumentParser(description="Skew sweep of the reference model against the 1/32 sample limit.")
    parser.add_argument("--sizes", type=int, nargs="+", default=[40, 32, 24], help="hypotheses per pass (N)")
    parser.add_argument("--fine-steps", type=int, nargs="+", default=[None], help="FINE_STEP codes, default per N")
    parser.add_argument("--seeds", type=int, default=10, help="windows per skew")
    parser.add_argument("--step", type=float, default=0.05, help="skew spacing in samples")
    parser.add_argument("--rolloff", type=float, default=qam_signal.ROLLOFF)
    parser.add_argument("--snr", type=float, default=qam_signal.SNR_DB)
    parser.add_argument("--timing", type=float, default=0.0, help="common sampling offset in samples")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--quick", action="store_true", help="seven skews, one window each, N = 40")
    parser.add_argument("--table", action="store_true", help="print every skew's estimate")
    args = parser.parse_args(argv)

    skews = skew_grid(args.step)
    seeds = args.seeds
    sizes = args.sizes
    if args.quick:
        skews, seeds, sizes = QUICK_SKEWS, 1, [40]
    options = {"rolloff": args.rolloff, "snr_db": args.snr, "timing": args.timing}

    cases = [(size, index, skew, repeat, fine_step, options)
             for size in sizes for fine_step in args.fine_steps
             for index, skew in enumerate(skews) for repeat in range(seeds)]
    start = time.time()
    with multiprocessing.Pool(args.jobs) as pool:
        results = pool.map(run_case, cases, chunksize=4)
    elapsed = time.time() - start

    print(f"{len(results)} windows of 2048 beats, roll-off {args.rolloff}, SNR {args.snr} dB, "
          f"timing {args.timing}, {elapsed:.1f} s on {args.jobs} processes")
    passed = True
    for size in sizes:
        for fine_step in args.fine_steps:
            group = [r for r in results if r["size"] == size and (fine_step is None or r["fine_step"] == fine_step)]
            errors = np.array([r["error"] for r in group])
            failures = int(np.sum(np.abs(errors) > LIMIT))
            flags = sum(r["flag"] for r in group)
            print(f"N {size:2d} FINE_STEP {group[0]['fine_step']:5d}: worst {np.max(np.abs(errors)):.4f} "
                  f"rms {np.sqrt(np.mean(errors**2)):.4f} mean {np.mean(errors):+.4f} sample, "
                  f"{failures} beyond 1/32, {flags} fit flags")
            passed &= failures == 0
            if args.table:
                print("  skew   estimate  worst error")
                for skew in skews:
                    rows = [r for r in group if r["skew"] == skew]
                    estimate = np.mean([r["word"] / 2**14 for r in rows])
                    worst = max((r["error"] for r in rows), key=abs)
                    print(f"  {skew:+.2f}  {estimate:+.4f}  {worst:+.4f}")
    print("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
