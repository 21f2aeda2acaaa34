"""Reading of the result files and exit codes that the checks' tool sessions leave behind."""


class ResultError(Exception):
    pass


def run_problem(log, allowed=(0,)):
    """None when the tool run behind LOG ended with an allowed code, else what went wrong."""
    try:
        with open(log + ".status") as handle:
            text = handle.read().strip()
    except OSError:
        return f"{log}: the run left no exit code"
    if not text.lstrip("-").isdigit():
        return f"{log}: exit code '{text}' not understood"
    code = int(text)
    if code in allowed:
        return None
    if code == 124:
        return f"{log}: time-out"
    return f"{log}: exit code {code}"


def read_result(path, numbers=()):
    """Key and value pairs of a result file, which must end with the line 'end'."""
    values = {}
    try:
        with open(path) as handle:
            lines = [line.strip() for line in handle if line.strip()]
    except OSError as error:
        raise ResultError(f"{path}: {error.strerror}")
    if not lines or lines[-1] != "end":
        raise ResultError(f"{path}: incomplete")
    for number, line in enumerate(lines[:-1], 1):
        words = line.split(None, 1)
        if len(words) != 2:
            raise ResultError(f"{path}:{number}: line not understood: {line}")
        values[words[0]] = words[1]
    for key in numbers:
        if key not in values:
            raise ResultError(f"{path}: no {key}")
        try:
            values[key] = float(values[key])
        except ValueError:
            raise ResultError(f"{path}: {key} '{values[key]}' is not a number")
    return values
