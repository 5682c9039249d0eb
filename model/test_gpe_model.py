# ============================================================================
# test_gpe_model.py : reference model against a direct computation
# ============================================================================

import os
import random
import subprocess
import sys
import tempfile

import gpe_model as gpe
from gpe_model import P, GpeModel

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ----------------------------------------------------------------------------
# Direct computation in natural row order
# ----------------------------------------------------------------------------


def direct_job(seed, rows):
    """z_i = seed * prod n_j / prod d_j over j < i, with every row of a tile
    0 when the denominator product up to the end of that tile is 0. rows are
    raw (n, d) words of the whole job in natural order."""
    numerators = [n % P for n, _ in rows]
    denominators = [d % P for _, d in rows]
    prefix_num = [seed % P]
    prefix_den = [1]
    for numerator, denominator in zip(numerators, denominators):
        prefix_num.append(prefix_num[-1] * numerator % P)
        prefix_den.append(prefix_den[-1] * denominator % P)

    results = []
    for index in range(len(rows)):
        tile_end = (index // gpe.TILE_ROWS + 1) * gpe.TILE_ROWS
        if prefix_den[tile_end] == 0:
            results.append(0)
        else:
            results.append(prefix_num[index] * pow(prefix_den[index], P - 2, P) % P)

    carries = []
    for end in range(gpe.BATCH_ROWS, len(rows) + 1, gpe.BATCH_ROWS):
        carries.append((prefix_num[end], prefix_den[end]))
    return results, carries


def direct_flags(rows, tlasts):
    flags = 0
    if any(word >= P for pair in rows for word in pair):
        flags |= gpe.STATUS_NONCANON
    if any(d % P == 0 for _, d in rows):
        flags |= gpe.STATUS_ZERO_DEN
    for index, tlast in enumerate(tlasts):
        if tlast != (index % 256 == 255):
            flags |= gpe.STATUS_FRAMING
    return flags


# ----------------------------------------------------------------------------
# Stream building, written apart from the model's own packing
# ----------------------------------------------------------------------------


def rows_to_beats(rows):
    beats = []
    for batch_base in range(0, len(rows), 2048):
        for beat in range(256):
            tile_row = 32 * (beat % 8) + beat // 8
            data = 0
            for tile in range(8):
                n, d = rows[batch_base + 256 * tile + tile_row]
                data |= (d << 32 | n) << (64 * tile)
            beats.append(data)
    return beats


def results_to_beats(results):
    beats = []
    for batch_base in range(0, len(results), 2048):
        for beat in range(256):
            tile_row = 32 * (beat % 8) + 31 - beat // 8
            data = 0
            for tile in range(8):
                data |= results[batch_base + 256 * tile + tile_row] << (32 * tile)
            beats.append((data, int(beat == 255)))
    return beats


def random_rows(rng, batches):
    return [(rng.randrange(P), rng.randrange(1, P)) for _ in range(batches * 2048)]


def check_job(model, seed, rows, tlasts=None, outputs=None, flags_before=0):
    """Push one job's rows (or compare given outputs) and check outputs,
    per-batch registers and sticky flags against the direct computation."""
    beats = rows_to_beats(rows)
    if tlasts is None:
        tlasts = [int(index % 256 == 255) for index in range(len(beats))]
    if outputs is None:
        outputs = model.run(beats, tlasts)

    results, carries = direct_job(seed, rows)
    expected = results_to_beats(results)
    assert len(outputs) == len(expected)
    for index, (got, want) in enumerate(zip(outputs, expected)):
        assert got == want, f"output beat {index}: {got[0]:#066x} tlast {got[1]}, expected {want[0]:#066x} tlast {want[1]}"

    reports = model.reports[-len(carries):]
    assert len(reports) == len(carries)
    flags = flags_before | direct_flags(rows, tlasts)
    for count, (report, carry) in enumerate(zip(reports, carries), start=1):
        assert report.batches_done == count
        assert (report.carry_num, report.carry_den) == carry
    assert reports[-1].status & gpe.STATUS_STICKY == flags
    assert model.read(gpe.ADDR_BATCHES_DONE) == len(carries)
    assert model.read(gpe.ADDR_CARRY_NUM) == carries[-1][0]
    assert model.read(gpe.ADDR_CARRY_DEN) == carries[-1][1]
    return outputs


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------


def test_modmul():
    assert gpe.modmul(P - 1, P - 1) == 1
    assert gpe.modmul(2, (P + 1) // 2) == 1
    assert gpe.modmul(0, 12345) == 0


def test_inverse_chain_shape():
    squarings = sum(1 for _, a, b in gpe.INVERSE_CHAIN if a == b)
    multiplies = len(gpe.INVERSE_CHAIN) - squarings
    assert (squarings, multiplies) == (30, 7)
    assert gpe.chain_exponent(gpe.INVERSE_CHAIN) == P - 2


def test_modinv_matches_pow():
    rng = random.Random(1)
    values = [0, 1, 2, P - 2, P - 1, 1 << 27, (1 << 31) - 1] + [rng.randrange(P) for _ in range(2000)]
    for value in values:
        assert gpe.modinv(value) == pow(value, P - 2, P)
        if value:
            assert value * gpe.modinv(value) % P == 1


def test_reduce_word():
    assert gpe.reduce_word(P - 1) == (P - 1, False)
    assert gpe.reduce_word(P) == (0, True)
    assert gpe.reduce_word(2 * P) == (0, True)
    assert gpe.reduce_word(0xFFFFFFFF) == (268435453, True)


# ----------------------------------------------------------------------------
# Stream orders
# ----------------------------------------------------------------------------


def test_row_orders():
    assert [gpe.input_tile_row(b) for b in (0, 1, 7, 8, 255)] == [0, 32, 224, 1, 255]
    assert [gpe.output_tile_row(b) for b in (0, 1, 7, 8, 255)] == [31, 63, 255, 30, 224]
    assert sorted(gpe.input_tile_row(b) for b in range(256)) == list(range(256))
    assert sorted(gpe.output_tile_row(b) for b in range(256)) == list(range(256))


def test_beat_packing():
    pairs = [(tile + 1, 0xF0000000 | tile) for tile in range(8)]
    data = gpe.pack_input_beat(pairs)
    assert data & 0xFFFFFFFF == 1
    assert (data >> 480) & 0xFFFFFFFF == 0xF0000007
    assert gpe.unpack_input_beat(data) == pairs
    assert gpe.unpack_output_beat(gpe.pack_output_beat(list(range(8)))) == list(range(8))


# ----------------------------------------------------------------------------
# Jobs against the direct computation
# ----------------------------------------------------------------------------


def test_random_jobs():
    rng = random.Random(2)
    model = GpeModel()
    for batches in (1, 2, 1):
        seed = rng.randrange(1 << 32)
        model.write(gpe.ADDR_SEED, seed)
        model.write(gpe.ADDR_JOB_BATCHES, batches)
        check_job(model, seed, random_rows(rng, batches))
    assert model.jobs == 3


def test_pair_list_input():
    rng = random.Random(3)
    rows = random_rows(rng, 1)
    model = GpeModel(seed=7, job_batches=1)
    outputs = []
    for data in rows_to_beats(rows):
        outputs += model.push(gpe.unpack_input_beat(data))
    check_job(model, 7, rows, outputs=outputs)


def test_zero_den_tile0_row0():
    rng = random.Random(4)
    rows = random_rows(rng, 2)
    rows[0] = (rows[0][0], 0)
    model = GpeModel(seed=3, job_batches=2)
    outputs = check_job(model, 3, rows)
    assert all(data == 0 for data, _ in outputs)
    assert model.read(gpe.ADDR_STATUS) & gpe.STATUS_ZERO_DEN
    assert model.reports[-1].carry_den == 0


def test_zero_den_tile7_row255():
    rng = random.Random(5)
    rows = random_rows(rng, 2)
    rows[2047] = (rows[2047][0], P)
    model = GpeModel(seed=9, job_batches=2)
    outputs = check_job(model, 9, rows)
    first = outputs[:256]
    assert all(gpe.unpack_output_beat(data)[7] == 0 for data, _ in first)
    assert all(gpe.unpack_output_beat(data)[6] != 0 for data, _ in first)
    assert all(data == 0 for data, _ in outputs[256:])


def test_zero_den_clears_with_new_job():
    rng = random.Random(6)
    rows = random_rows(rng, 1)
    rows[700] = (rows[700][0], 2 * P)
    model = GpeModel(seed=5, job_batches=1)
    check_job(model, 5, rows)
    assert model.read(gpe.ADDR_STATUS) == gpe.STATUS_ZERO_DEN | gpe.STATUS_NONCANON
    model.write(gpe.ADDR_STATUS, gpe.STATUS_STICKY)
    outputs = check_job(model, 5, random_rows(rng, 1))
    assert all(data != 0 for data, _ in outputs)


def test_noncanonical_words():
    rng = random.Random(7)
    rows = random_rows(rng, 1)
    rows[10] = (P, rows[10][1])
    rows[300] = (2 * P, rows[300][1])
    rows[1000] = (0xFFFFFFFF, 0xFFFFFFFF)
    rows[2000] = (rows[2000][0], P + 12345)
    model = GpeModel(seed=11, job_batches=1)
    outputs = check_job(model, 11, rows)
    assert model.read(gpe.ADDR_STATUS) & gpe.STATUS_STICKY == gpe.STATUS_NONCANON

    reduced = [(n % P, d % P) for n, d in rows]
    canonical = GpeModel(seed=11, job_batches=1)
    assert canonical.run(rows_to_beats(reduced)) == outputs
    assert canonical.read(gpe.ADDR_STATUS) & gpe.STATUS_STICKY == 0


def test_seed_reduced():
    rng = random.Random(8)
    rows = random_rows(rng, 1)
    for seed in (P, P + 5, 0xFFFFFFFF):
        model = GpeModel(seed=seed, job_batches=1)
        check_job(model, seed, rows)
        assert model.read(gpe.ADDR_STATUS) == 0
        assert model.read(gpe.ADDR_SEED) == seed
    zero_seed = GpeModel(seed=P, job_batches=1)
    assert all(data == 0 for data, _ in zero_seed.run(rows_to_beats(rows)))


def test_several_jobs_with_carry():
    rng = random.Random(9)
    model = GpeModel(seed=0x12345678, job_batches=2)
    first = random_rows(rng, 2)
    beats = rows_to_beats(first)
    outputs = model.run(beats[:300])

    # A write mid-job takes effect at the next job only
    model.write(gpe.ADDR_SEED, 0x80000005)
    model.write(gpe.ADDR_JOB_BATCHES, 1)
    outputs += model.run(beats[300:])
    check_job(model, 0x12345678, first, outputs=outputs)

    second = random_rows(rng, 1)
    check_job(model, 0x80000005, second)
    assert model.jobs == 2
    assert [report.job for report in model.reports] == [1, 1, 2]


def test_endless_job():
    rng = random.Random(10)
    rows = random_rows(rng, 3)
    model = GpeModel(seed=2, job_batches=0)
    beats = rows_to_beats(rows)
    outputs = model.run(beats[:256])
    model.write(gpe.ADDR_SEED, 99)
    outputs += model.run(beats[256:])
    check_job(model, 2, rows, outputs=outputs)
    assert model.jobs == 1
    assert model.job_active


def test_framing():
    rng = random.Random(11)
    rows = random_rows(rng, 2)
    clean = GpeModel(seed=4, job_batches=2)
    outputs = clean.run(rows_to_beats(rows))
    assert clean.read(gpe.ADDR_STATUS) == 0

    # An early tlast and a missing one are each flagged alone
    for wrong_beat, report_index in ((10, 0), (255, 0), (511, 1)):
        tlasts = [int(index % 256 == 255) for index in range(512)]
        tlasts[wrong_beat] ^= 1
        model = GpeModel(seed=4, job_batches=2)
        assert check_job(model, 4, rows, tlasts) == outputs
        assert model.reports[report_index].status == gpe.STATUS_FRAMING
        if report_index:
            assert model.reports[0].status == 0


def test_status_and_shadow():
    rng = random.Random(12)
    rows = random_rows(rng, 2)
    rows[5] = (P, rows[5][1])
    rows[3000] = (rows[3000][0], 0)
    model = GpeModel(seed=6, job_batches=2)
    assert model.read(gpe.ADDR_STATUS) == 0
    beats = rows_to_beats(rows)
    model.run(beats[:100])
    assert model.read(gpe.ADDR_STATUS) == gpe.STATUS_NONCANON | gpe.STATUS_BUSY

    # The den shadow follows the last CARRY_NUM read
    model.run(beats[100:256])
    numerator = model.read(gpe.ADDR_CARRY_NUM)
    denominator = model.read(gpe.ADDR_CARRY_DEN)
    model.run(beats[256:])
    assert model.read(gpe.ADDR_CARRY_DEN) == denominator
    assert (numerator, denominator) == (model.reports[0].carry_num, model.reports[0].carry_den)
    assert model.read(gpe.ADDR_CARRY_NUM) == model.reports[1].carry_num
    assert model.read(gpe.ADDR_CARRY_DEN) == model.reports[1].carry_den == 0

    # Write 1 to clear
    assert model.read(gpe.ADDR_STATUS) == gpe.STATUS_NONCANON | gpe.STATUS_ZERO_DEN
    model.write(gpe.ADDR_STATUS, gpe.STATUS_NONCANON | gpe.STATUS_BUSY)
    assert model.read(gpe.ADDR_STATUS) == gpe.STATUS_ZERO_DEN
    assert model.read(0x18) == 0
    assert model.read(gpe.ADDR_BATCHES_DONE) == 2


def test_core_reset_mid_batch():
    rng = random.Random(13)
    model = GpeModel(seed=21, job_batches=0)
    abandoned = random_rows(rng, 2)
    assert len(model.run(rows_to_beats(abandoned)[:300])) == 256
    model.core_reset()
    model.write(gpe.ADDR_SEED, 22)
    rows = random_rows(rng, 1)
    outputs = model.run(rows_to_beats(rows))

    # Registers keep counting from the new job only
    results, carries = direct_job(22, rows)
    assert outputs == results_to_beats(results)
    assert model.read(gpe.ADDR_BATCHES_DONE) == 1
    assert model.reports[-1].carry_num == carries[0][0]
    assert model.jobs == 2


def test_fabric_reset_keeps_job():
    rng = random.Random(14)
    rows = random_rows(rng, 2)
    model = GpeModel(seed=31, job_batches=2)
    beats = rows_to_beats(rows)
    outputs = model.run(beats[:256])
    model.fabric_reset()
    assert model.read(gpe.ADDR_SEED) == 1
    assert model.read(gpe.ADDR_BATCHES_DONE) == 0
    outputs += model.run(beats[256:])
    check_job(model, 31, rows, outputs=outputs)

    # The next job takes the reset configuration
    model.run(rows_to_beats(random_rows(rng, 1)))
    assert model.job_seed == 1
    assert model.job_limit == 0


# ----------------------------------------------------------------------------
# The check itself must catch a wrong output
# ----------------------------------------------------------------------------


def test_flipped_output_is_caught():
    rng = random.Random(15)
    rows = random_rows(rng, 1)
    model = GpeModel(seed=8, job_batches=1)
    outputs = model.run(rows_to_beats(rows))
    data, tlast = outputs[77]
    outputs[77] = (data ^ (1 << 131), tlast)
    try:
        check_job(model, 8, rows, outputs=outputs)
    except AssertionError as error:
        assert "output beat 77" in str(error)
    else:
        raise AssertionError("a flipped output bit passed the check")


# ----------------------------------------------------------------------------
# Committed vectors match the generator
# ----------------------------------------------------------------------------


def read_hex(name):
    with open(os.path.join(ROOT, "tests", "cases", name)) as handle:
        return [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]


def test_vectors_match_direct():
    config = read_hex("vectors_cfg.hex")
    inputs = read_hex("vectors_in.hex")
    outputs = read_hex("vectors_out.hex")
    registers = read_hex("vectors_reg.hex")
    jobs, input_count, output_count, batch_count = config[:4]
    assert (len(inputs), len(outputs), len(registers)) == (input_count, output_count, batch_count)
    assert all(value < 1 << 513 for value in inputs)
    assert all(value < 1 << 257 for value in outputs)

    expected_outputs = []
    expected_registers = []
    flags = 0
    first = 0
    for job in range(jobs):
        seed, job_batches, beats = config[4 + 3 * job:7 + 3 * job]
        assert beats == 256 * job_batches
        job_inputs = inputs[first:first + beats]
        first += beats

        # Rows in natural order from the beats
        rows = [None] * (2048 * job_batches)
        tlasts = []
        for index, value in enumerate(job_inputs):
            tlasts.append(value >> 512)
            batch, beat = divmod(index, 256)
            for tile in range(8):
                lane = (value >> (64 * tile)) & ((1 << 64) - 1)
                rows[2048 * batch + 256 * tile + 32 * (beat % 8) + beat // 8] = (lane & 0xFFFFFFFF, lane >> 32)

        results, carries = direct_job(seed, rows)
        expected_outputs += [tlast << 256 | data for data, tlast in results_to_beats(results)]
        for batch, (numerator, denominator) in enumerate(carries):
            batch_rows = rows[:2048 * (batch + 1)]
            batch_flags = flags | direct_flags(batch_rows, tlasts[:256 * (batch + 1)])
            expected_registers.append(batch_flags << 96 | denominator << 64 | numerator << 32 | batch + 1)
        flags |= direct_flags(rows, tlasts)

    assert first == input_count
    assert outputs == expected_outputs
    assert registers == expected_registers


def test_vectors_current():
    with tempfile.TemporaryDirectory() as folder:
        subprocess.run([sys.executable, os.path.join(ROOT, "model", "gen_vectors.py"), "--out", folder],
                       check=True, capture_output=True)
        for name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, name)) as fresh, open(os.path.join(ROOT, "tests", "cases", name)) as committed:
                assert fresh.read() == committed.read(), f"tests/cases/{name} differs from the generator output"


# ----------------------------------------------------------------------------
# Plain runner when pytest is absent
# ----------------------------------------------------------------------------


def main():
    tests = [(name, item) for name, item in globals().items() if name.startswith("test_") and callable(item)]
    failed = []
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failed.append(name)
            print(f"FAIL {name}: {type(error).__name__}: {error}")
        else:
            print(f"ok   {name}")
    print(f"{len(tests) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
