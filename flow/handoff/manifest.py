#!/usr/bin/env python3
import hashlib
import pathlib
import subprocess
import sys


def git(*arguments):
    result = subprocess.run(["git", *arguments], capture_output=True, text=True, cwd=pathlib.Path(__file__).parent)
    return result.stdout.strip() if result.returncode == 0 else "unknown"


def digest(path):
    hasher = hashlib.sha256()
    with path.open("rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def main():
    root = pathlib.Path(sys.argv[1]).resolve()
    views = [pathlib.Path(name).resolve() for name in sys.argv[2:]]
    missing = [view for view in views if not view.is_file() or view.stat().st_size == 0]
    for view in missing:
        print(f"manifest: FAIL missing or empty view {view}", file=sys.stderr)
    if missing:
        sys.exit(1)

    # The generators' commit, and where the build folder's databases stand
    build = root.parent
    lines = [
        f"generators {git('rev-parse', '--short', 'HEAD')}{' with local changes' if git('status', '--porcelain') else ''}",
    ]
    for level in ("lim_tile", "lim_top", "signoff", "flat"):
        lines.append(f"build {level} {(build / level).resolve()}")
    lines.append("")
    for view in sorted(views):
        lines.append(f"{digest(view)}  {view.stat().st_size:>12}  {view.relative_to(root)}")
    (root / "MANIFEST").write_text("\n".join(lines) + "\n")
    print(f"manifest: {len(views)} views in {root}")


if __name__ == "__main__":
    main()
