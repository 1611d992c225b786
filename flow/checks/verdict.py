import pathlib
import traceback


class CannotRun(Exception):
    pass


def report(name, figure, unit, limit, passed, note=None):
    line = f"CHECK {name} {figure} {unit} (limit {limit:g} {unit}) {'PASS' if passed else 'FAIL'}"
    print(line + (f": {note}" if note else ""), flush=True)


def run(name, unit, limit, measure):
    """Prints the verdict of measure(), which returns (figure, passed, note), and gives the exit code."""
    try:
        figure, passed, note = measure()
    except CannotRun as error:
        report(name, "-", unit, limit, False, str(error))
        return 1
    except Exception as error:
        traceback.print_exc()
        report(name, "-", unit, limit, False, f"crashed ({type(error).__name__}: {error})")
        return 1
    report(name, figure, unit, limit, passed, note)
    return 0 if passed else 1


def read_block(path):
    # read_db aborts the whole process on a missing file, so look first.
    import odb

    path = pathlib.Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"no database {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        raise CannotRun(f"{path} holds no block")
    return block
