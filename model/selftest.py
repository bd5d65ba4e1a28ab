"""Test runner without pytest."""

import importlib
import os
import sys
import time
import traceback


def test_modules():
    folder = os.path.dirname(os.path.abspath(__file__))
    names = sorted(name[:-3] for name in os.listdir(folder) if name.startswith("test_") and name.endswith(".py"))
    return [f"{__package__}.{name}" for name in names]


def main(selected=()):
    failures = 0
    passes = 0
    modules = test_modules()
    if not modules:
        print("selftest: FAIL no test modules found")
        return 1

    for module_name in modules:
        # Import the module, counting an import error as a failure
        try:
            module = importlib.import_module(module_name)
        except Exception:
            print(f"selftest: FAIL {module_name} does not import")
            traceback.print_exc()
            failures += 1
            continue

        tests = [name for name in dir(module) if name.startswith("test_") and callable(getattr(module, name))]
        tests.sort(key=lambda name: getattr(module, name).__code__.co_firstlineno)
        if selected:
            tests = [name for name in tests if any(word in f"{module_name}.{name}" for word in selected)]

        # Run each test and report it
        for name in tests:
            start = time.time()
            try:
                getattr(module, name)()
            except Exception:
                print(f"selftest: FAIL {module_name}.{name} ({time.time() - start:.1f} s)")
                traceback.print_exc()
                failures += 1
                continue
            print(f"selftest: ok   {module_name}.{name} ({time.time() - start:.1f} s)", flush=True)
            passes += 1

    if passes == 0 and failures == 0:
        print("selftest: FAIL no test ran")
        return 1
    print(f"selftest: {passes} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
