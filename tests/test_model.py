import filecmp
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT))
sys.path.insert(0, str(ROOT / "tests"))

import gen_cases  # noqa: E402
from model import acq_model as model  # noqa: E402
from model.ca_code import ca_code, first_chips_octal  # noqa: E402

CASE_NAMES = [spec.name for spec in gen_cases.CASES]


def synthetic_blocks(prn, code_phase, freqs, phase, bin_, blocks, seed, amplitude=0.7, noise=2.0):
    config = model.EngineConfig(True, blocks, prn, code_phase, tuple(freqs))
    satellite = gen_cases.searched_satellite(config, phase, bin_, amplitude)
    samples = blocks * model.BLOCK_SAMPLES
    rng = np.random.RandomState(seed)
    signal = gen_cases.satellite_signal(satellite, samples)
    signal = signal + rng.normal(0.0, noise, samples) + 1j * rng.normal(0.0, noise, samples)
    sample_i, sample_q = gen_cases.quantize(signal)
    words = np.concatenate([
        model.pack_block(block_i, block_q)
        for block_i, block_q in zip(np.split(sample_i, blocks), np.split(sample_q, blocks))
    ])
    return config, words


def assert_top_cell(result, bin_, phase):
    cell, _ = result.peaks[0]
    assert model.cell_position(cell) == (bin_, phase), f"top cell {cell} is at {model.cell_position(cell)}"


# C/A CODE

# First ten chips in octal, IS-GPS-200 Table 3-Ia
FIRST_CHIPS = {1: 0o1440, 2: 0o1620, 3: 0o1710, 7: 0o1131, 10: 0o1504, 17: 0o1156, 23: 0o1063, 32: 0o1712}


@pytest.mark.parametrize("prn", sorted(FIRST_CHIPS))
def test_first_chips_match_table(prn):
    assert first_chips_octal(prn) == FIRST_CHIPS[prn]


def test_codes_are_gold_codes():
    signs = {prn: 1 - 2 * ca_code(prn) for prn in (1, 2, 19, 32)}
    for first in signs:
        for second in signs:
            correlation = np.array([np.dot(signs[first], np.roll(signs[second], shift)) for shift in range(1023)])
            allowed = {-65, -1, 63} | ({1023} if first == second else set())
            assert set(correlation.tolist()) <= allowed


def test_code_period_is_one_block():
    signs = model.code_signs(5, 0)
    half_chip = np.arange(model.BLOCK_SAMPLES)
    assert np.array_equal(signs[0, :model.BLOCK_SAMPLES], 1 - 2 * ca_code(5)[half_chip // 2])
    assert np.array_equal(signs[1, :model.BLOCK_SAMPLES - 1], signs[0, 1:model.BLOCK_SAMPLES])
    assert signs[2, model.BLOCK_SAMPLES - 2] == signs[0, 0]


# REGISTERS

def test_register_writes_and_mapping():
    registers = model.RegisterFile()
    assert registers.write(0x01, 0xFFFF) == 1
    assert registers.write(0x00, 0x1234) == 0xAC01
    assert registers.write(0x10, 0x1234) == 0
    assert registers.write(0x05, 0x1234) == 0
    assert registers.read(0x05) == 0
    assert registers.write(0x08, 0x8000) == 0x8000

    config = model.EngineConfig.from_registers(registers)
    assert config.freq[0] == -32768
    assert (config.dwell, config.prn, config.code_phase) == (2, 1, 0)

    for written, used in [(0, 2), (1, 2), (2, 2), (1024, 1024), (1025, 1024), (2047, 1024), (0x0803, 3)]:
        assert model.clamp_dwell(written) == used
    for written, used in [(0, 1), (1, 1), (32, 32), (33, 1), (63, 1), (0x45, 5)]:
        assert model.map_prn(written) == used
    for written, used in [(0, 0), (2045, 2045), (2046, 0), (2047, 1), (0x0805, 5)]:
        assert model.reduce_code_phase(written) == used


# STREAM, MIXER AND ARITHMETIC

def test_stream_words_round_trip_and_ignore_tail():
    rng = np.random.RandomState(1)
    sample_i = rng.randint(-8, 8, model.BLOCK_SAMPLES)
    sample_q = rng.randint(-8, 8, model.BLOCK_SAMPLES)
    words = model.pack_block(sample_i, sample_q, tail=0xBEEF)
    assert words.shape == (model.BLOCK_WORDS,)
    assert words[0] == sum(((sample_i[k] & 0xF) | ((sample_q[k] & 0xF) << 4)) << (8 * k) for k in range(4))
    assert words[-1] >> 16 == 0xBEEF

    unpacked_i, unpacked_q = model.unpack_block(words)
    assert np.array_equal(unpacked_i, sample_i)
    assert np.array_equal(unpacked_q, sample_q)
    assert np.array_equal(model.unpack_block(model.pack_block(sample_i, sample_q))[0], sample_i)


def test_mixer_values():
    full_scale = np.full(model.BLOCK_SAMPLES, -8)
    octants = {0: 0, 1: 8192, 2: 16384, 4: 32768}
    raw_i, raw_q = model.mix_raw(full_scale, full_scale, [octants[0], octants[1], octants[2], octants[4]] * 2, 0)
    mixed_i, mixed_q = model.mix(full_scale, full_scale, [octants[0], octants[1], octants[2], octants[4]] * 2, 0)

    assert (raw_i[0, 0], raw_q[0, 0], mixed_i[0, 0], mixed_q[0, 0]) == (-16, -16, -15, -15)
    assert (raw_i[1, 1], raw_q[1, 1]) == (-16, 0)
    assert (raw_i[2, 1], raw_q[2, 1]) == (-16, 16)
    assert (raw_i[3, 1], raw_q[3, 1], mixed_i[3, 1]) == (16, 16, 15)
    assert not np.any(mixed_i[:, model.BLOCK_SAMPLES:]) and not np.any(mixed_q[:, model.BLOCK_SAMPLES:])


def test_nco_phase_runs_on_over_a_dwell():
    freq = -1234
    joined = np.concatenate([model.carrier_index(freq, block * model.BLOCK_SAMPLES) for block in range(3)])
    sample = np.arange(3 * model.BLOCK_SAMPLES)
    assert np.array_equal(joined, ((sample * freq) % 65536) >> 13)


def test_dwells_share_nothing_but_their_number():
    config, words = synthetic_blocks(9, 321, np.arange(8) * 20 - 70, 44, 2, 2, seed=7)
    results = model.run_stream(np.concatenate([words, words, words[:model.BLOCK_WORDS]]), config)
    assert [dwell.number for dwell in results] == [0, 1]
    assert results[0].peaks == results[1].peaks
    assert np.array_equal(results[0].differential_i, results[1].differential_i)
    assert np.array_equal(results[0].differential_q, results[1].differential_q)
    assert results[0].report[1:] == results[1].report[1:]
    assert results[1].report[0] == 0xAC080001


def test_run_clear_starts_no_dwell():
    config, words = synthetic_blocks(9, 321, [0] * 8, 44, 0, 2, seed=7)
    stopped = model.EngineConfig(False, config.dwell, config.prn, config.code_phase, config.freq)
    assert model.run_stream(words, stopped) == []


def test_segment_length_does_not_change_sums():
    config, words = synthetic_blocks(4, 17, np.arange(8) * 16 - 56, 200, 6, 1, seed=3, noise=3.0)
    reference = model.run_block(words, config, 0, taps=128)
    for taps in (32, 64):
        block = model.run_block(words, config, 0, taps=taps)
        assert np.array_equal(block.coherent_i, reference.coherent_i)
        assert np.array_equal(block.coherent_q, reference.coherent_q)


def test_block_matches_formula_cell_by_cell():
    config, words = synthetic_blocks(21, 2000, np.arange(8) * 700 - 2500, 30, 5, 2, seed=5, noise=3.0)
    block = model.run_block(words[model.BLOCK_WORDS:], config, 1)
    sample_i, sample_q = model.unpack_block(words[model.BLOCK_WORDS:])
    chips = ca_code(config.prn)

    for bin_, phase in [(5, 30), (0, 0), (7, 255), (2, 131)]:
        total_i = 0
        total_q = 0
        for n in range(model.BLOCK_SAMPLES):
            octant = (((model.BLOCK_SAMPLES + n) * config.freq[bin_]) % 65536) >> 13
            cosine = [2, 1, 0, -1, -2, -1, 0, 1][octant]
            sine = [0, 1, 2, 1, 0, -1, -2, -1][octant]
            mixed_i = max(-15, min(15, sample_i[n] * cosine + sample_q[n] * sine))
            mixed_q = max(-15, min(15, sample_q[n] * cosine - sample_i[n] * sine))
            sign = 1 - 2 * chips[((config.code_phase + n + phase) % 2046) // 2]
            total_i += mixed_i * sign
            total_q += mixed_q * sign
        assert (block.coherent_i[bin_, phase], block.coherent_q[bin_, phase]) == (total_i, total_q)


def test_round22():
    values = np.array([0, 511, 512, 1535, 1536, -512, -513, -1536, -1537, 2**31 - 1, -2**31])
    expected = [0, 0, 1, 1, 2, 0, -1, -1, -2, 2**21, -2**21]
    assert model.round_product(values).tolist() == expected


def test_differential_product_uses_prior_conjugate():
    prior = model.BlockResult(np.array([300]), np.array([0]))
    current = model.BlockResult(np.array([0]), np.array([300]))
    real, imag = model.differential_product(current, prior)
    assert (int(real[0]), int(imag[0])) == (0, 90000)


def test_metric():
    sum_i = np.array([0, 10, -10, 7, -2**31, 2**31 - 1])
    sum_q = np.array([0, -3, 4, 7, -2**31, 0])
    assert model.metric(sum_i, sum_q).tolist() == [0, 11, 12, 10, 2**31 + 2**30, 2**31 - 1]


# FULL-SCALE ANALYSIS

def largest_coherent_sum():
    """Coherent sum of full-scale mixed samples that follow the code exactly, through the model."""
    signs = model.code_signs(1, 0)
    mixed = np.zeros((model.BINS, model.BLOCK_TAPS), dtype=np.int64)
    mixed[:, :model.BLOCK_SAMPLES] = model.MIXED_LIMIT * signs[0, :model.BLOCK_SAMPLES]
    return int(model.coherent_sum(model.partial_sums(mixed, signs))[0, 0])


def test_full_scale_products_fit_after_round22():
    largest = largest_coherent_sum()
    assert largest == model.MIXED_LIMIT * model.BLOCK_SAMPLES
    assert model.fits(largest, model.COHERENT_BITS)

    products = model.DWELL_MAX - 1
    for product in (2 * largest**2, -2 * largest**2):
        assert model.fits(product, model.PRODUCT_BITS)
        rounded = int(model.round_product(product))
        assert model.fits(products * rounded, model.DIFFERENTIAL_BITS)

        total = None
        for _ in range(products):
            total = model.accumulate(total, np.array([product]))
        assert int(total[0]) == products * rounded


def test_full_scale_products_saturate_after_24_bit_rounding():
    largest = largest_coherent_sum()
    product = 2 * largest**2
    rounded = int(model.round_product(product, drop_bits=8))
    assert not model.fits((model.DWELL_MAX - 1) * rounded, model.DIFFERENTIAL_BITS)

    total = None
    fitting = 0
    for _ in range(model.DWELL_MAX - 1):
        total = model.accumulate(total, np.array([product]), drop_bits=8)
        if int(total[0]) == 2**31 - 1:
            break
        fitting += 1
    assert fitting == 291


# SORTER AND REPORT

def streaming_sorter(values_by_cell):
    """Read-out order: cells arrive by ascending index and displace an entry only when strictly larger."""
    entries = []
    for cell, value in enumerate(values_by_cell):
        position = len(entries)
        while position > 0 and value > entries[position - 1][1]:
            position -= 1
        entries.insert(position, (cell, int(value)))
        del entries[model.REPORT_ENTRIES:]
    return entries


def test_ties_are_ordered_by_ascending_cell():
    metrics = np.zeros((model.BINS, model.PHASES), dtype=np.int64)
    metrics[7, 3] = 500
    for bin_, phase in [(6, 200), (1, 9), (0, 255), (5, 0), (2, 2), (3, 100), (4, 4), (0, 0), (7, 255)]:
        metrics[bin_, phase] = 100
    peaks = model.sort_peaks(metrics)
    tied = sorted(int(model.cell_index(bin_, phase)) for bin_, phase in zip(*np.nonzero(metrics == 100)))
    assert peaks[0] == (int(model.cell_index(7, 3)), 500)
    assert [cell for cell, _ in peaks[1:]] == tied[:7]
    assert model.sort_peaks(np.zeros_like(metrics)) == [(cell, 0) for cell in range(8)]


@pytest.mark.parametrize("seed", range(5))
def test_sorter_matches_read_out_order(seed):
    metrics = np.random.RandomState(seed).randint(0, 6, (model.BINS, model.PHASES))
    assert model.sort_peaks(metrics) == streaming_sorter(model.by_cell(metrics))


def test_cell_index_layout():
    assert model.cell_index(0, 0) == 0
    assert model.cell_index(1, 0) == 1
    assert model.cell_index(0, 1) == 2
    assert model.cell_index(2, 0) == 512
    assert model.cell_index(7, 255) == 2047
    assert sorted(model.CELL_INDEX.ravel().tolist()) == list(range(model.CELLS))
    assert all(model.cell_position(model.cell_index(b, p)) == (b, p) for b in range(8) for p in (0, 77, 255))


def test_report_words():
    peaks = [(2047 - rank, 1000 - rank) for rank in range(8)]
    words = model.report_words(0x1_0005, peaks)
    assert len(words) == model.REPORT_WORDS
    assert words[0] == 0xAC080005
    assert words[1:5] == [0x000007FF, 1000, 0x000107FE, 999]
    assert words[15:] == [(7 << 16) | 2040, 993]


# SYNTHETIC SIGNALS

@pytest.mark.parametrize("phase, bin_", [(0, 0), (255, 7), (128, 3), (77, 4)])
def test_signal_gives_its_phase_and_bin(phase, bin_):
    config, words = synthetic_blocks(13, 1900, np.arange(8) * 16 - 56, phase, bin_, 2, seed=phase + bin_)
    result, = model.run_stream(words, config)
    assert_top_cell(result, bin_, phase)


def test_top_cell_check_rejects_a_wrong_phase():
    config, words = synthetic_blocks(13, 1900, np.arange(8) * 16 - 56, 128, 3, 2, seed=11)
    result, = model.run_stream(words, config)
    with pytest.raises(AssertionError):
        assert_top_cell(result, 3, 129)


# GENERATED CASES

@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_match_model(name):
    case = model.load_case(model.CASES / name)
    results = model.run_stream(case.words, case.config)
    assert len(results) == case.reports
    assert case.dwell == case.config.dwell
    assert case.blocks == case.reports * case.dwell
    assert len(case.report) == case.reports * model.REPORT_WORDS
    assert [word for dwell in results for word in dwell.report] == case.report


def test_phase_case_reports_its_phase():
    spec, = [spec for spec in gen_cases.CASES if spec.name == "phase"]
    (phase, bin_), = spec.targets
    case = model.load_case(model.CASES / "phase")
    assert case.config.dwell == 4
    assert case.report[1] == int(model.cell_index(bin_, phase))


def test_saturate_case_reaches_both_limits():
    case = model.load_case(model.CASES / "saturate")
    for block_in_dwell, words in enumerate(case.words.reshape(-1, model.BLOCK_WORDS)):
        sample_i, sample_q = model.unpack_block(words)
        assert set(sample_i.tolist()) | set(sample_q.tolist()) == {-8, 7}
        raw_i, raw_q = model.mix_raw(sample_i, sample_q, case.config.freq, block_in_dwell)
        mixed_i, mixed_q = model.mix(sample_i, sample_q, case.config.freq, block_in_dwell)
        assert raw_i.min() == raw_q.min() == -16 and raw_i.max() == raw_q.max() == 16
        assert mixed_i.min() == mixed_q.min() == -15 and mixed_i.max() == mixed_q.max() == 15


def test_generator_is_deterministic(tmp_path):
    assert gen_cases.main(["--out", str(tmp_path)]) == 0
    committed = sorted(path.relative_to(model.CASES) for path in model.CASES.rglob("*") if path.is_file())
    generated = sorted(path.relative_to(tmp_path) for path in tmp_path.rglob("*") if path.is_file())
    assert generated == committed
    for path in committed:
        assert filecmp.cmp(tmp_path / path, model.CASES / path, shallow=False), path


def test_dump_and_compare(tmp_path):
    assert model.main(["--case", "short", "--dump", str(tmp_path / "dump")]) == 0
    case = model.load_case(model.CASES / "short")
    result, = model.run_stream(case.words, case.config)

    coherent = np.array(model.read_hex(tmp_path / "dump" / "dwell0_block1_coherent.hex"))
    assert len(coherent) == model.CELLS
    assert np.array_equal(model.signed(coherent, 16), model.by_cell(result.blocks[1].coherent_i))
    assert np.array_equal(model.signed(coherent >> 16, 16), model.by_cell(result.blocks[1].coherent_q))
    lines = (tmp_path / "dump" / "dwell0_differential.hex").read_text().split()
    assert len(lines) == model.CELLS
    assert all(len(line) == 16 and set(line) <= set("0123456789abcdef") for line in lines)
    differential = model.read_hex(tmp_path / "dump" / "dwell0_differential.hex")
    cell = int(model.cell_index(4, 64))
    assert model.signed(differential[cell], 32) == result.differential_i[4, 64]
    assert model.signed(differential[cell] >> 32, 32) == result.differential_q[4, 64]
    assert model.read_hex(tmp_path / "dump" / "dwell0_report.hex") == case.report


def test_compare_fails_on_a_wrong_report(tmp_path):
    folder = tmp_path / "short"
    folder.mkdir()
    for path in (model.CASES / "short").iterdir():
        (folder / path.name).write_bytes(path.read_bytes())
    report = model.read_hex(folder / "report.hex")
    report[6] ^= 1
    model.write_hex(folder / "report.hex", report, 8)
    assert model.main(["--case", str(folder)]) == 1
    with pytest.raises(AssertionError):
        test_case_files_match_model(folder)
