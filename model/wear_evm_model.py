from dataclasses import dataclass

from correlation import first_swap_matrix
from decimator import DECIMATION, decimate_samples
from resource_blocks import resource_block_results
from transform import POINTS, natural_order, transform


@dataclass
class Settings:
    ref_offset: int = 0
    capture_offset: int = 0
    result_shift: int = 0
    batch_count: int = 1


@dataclass
class AlignedStream:
    feedback: list
    reference: list
    symbol_marks: list

    def __len__(self):
        return len(self.feedback)


def first_symbol_mark(stream):
    return stream.symbol_marks.index(1)


def capture_start(stream, capture_offset):
    return first_symbol_mark(stream) // DECIMATION + capture_offset


def samples_needed(capture_first):
    return DECIMATION * (capture_first + POINTS)


def capture(stream, capture_offset):
    first = capture_start(stream, capture_offset)
    if len(stream) < samples_needed(first):
        raise ValueError(f"capture needs {samples_needed(first)} aligned samples, stream has {len(stream)}")
    window = slice(first, first + POINTS)
    reference = tuple(part[window] for part in decimate_samples(stream.reference))
    feedback = tuple(part[window] for part in decimate_samples(stream.feedback))
    return first, reference, feedback


def spectra(reference, feedback, table):
    x = natural_order(*transform(*reference, table))
    y = natural_order(*transform(*feedback, table))
    return x, y


def evaluate(stream, settings, table):
    first, reference, feedback = capture(stream, settings.capture_offset)
    x, y = spectra(reference, feedback, table)
    results, saturated, gain = resource_block_results(x, y, settings.result_shift)
    matrix = first_swap_matrix(stream.feedback, stream.reference, settings.batch_count)
    return {
        "capture_first": first,
        "symbol_mark": first_symbol_mark(stream),
        "matrix": matrix,
        "results": results,
        "saturated": saturated,
        "gain": gain,
        "spectra": (x, y),
    }
