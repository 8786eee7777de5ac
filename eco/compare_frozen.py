import sys

base_file, guard_file = sys.argv[1:3]


def read(path):
    lines = [line.rstrip("\n") for line in open(path) if line.strip()]
    macros = [line for line in lines if line.startswith("macro ")]
    straps = [line for line in lines if line.startswith("strap ")]
    # a list with nothing to compare means the database was not read as expected
    if not macros or not straps:
        sys.exit(f"eco compare: {path} lists {len(macros)} macros and {len(straps)} Metal5 straps")
    return set(lines), len(macros), len(straps)


base, base_macros, base_straps = read(base_file)
guard, guard_macros, guard_straps = read(guard_file)
print(f"base:  {base_macros} macros, {base_straps} Metal5 strap shapes ({base_file})")
print(f"guard: {guard_macros} macros, {guard_straps} Metal5 strap shapes ({guard_file})")
lost = sorted(base - guard)
new = sorted(guard - base)
for line in lost[:10]:
    print(f"  only in base:  {line}")
for line in new[:10]:
    print(f"  only in guard: {line}")
if lost or new:
    sys.exit(f"eco compare: FAIL, {len(lost)} lines only in base, {len(new)} only in guard")
print("eco compare: pass, macro places and Metal5 straps unchanged")
