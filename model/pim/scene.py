"""Synthetic traffic, PIM sources and noise"""

from dataclasses import asdict, dataclass, field

import numpy as np

from . import correlator, generator

TX_RATE = 61.44e6
RX_RATE = 30.72e6
FULL_SCALE = 32767

# Sources are band-limited to this fraction of the RX rate before the delay
SOURCE_BAND = 0.49


def quantize(values, limit=FULL_SCALE):
    # Round to the nearest integer and saturate to 16 bits
    i = np.clip(np.floor(values.real + 0.5), -limit - 1, limit).astype(np.int64)
    q = np.clip(np.floor(values.imag + 0.5), -limit - 1, limit).astype(np.int64)
    return i, q


def multicarrier(rng, samples, carriers, rms, rate=TX_RATE, crest_db=None, rounds=4):
    """One period of OFDM-like traffic

    carriers is a list of (centre Hz, occupied width Hz). Every FFT bin of the
    period inside a carrier holds a random 16-QAM symbol, so the waveform
    repeats exactly every period. With crest_db, the envelope is clipped to that
    many dB above the RMS level and filtered back into the carriers, several
    rounds, as a radio's crest factor reduction does. rms is the complex RMS
    level in LSB.
    """
    freqs = np.fft.fftfreq(samples, 1 / rate)
    spectrum = np.zeros(samples, dtype=complex)
    occupied = np.zeros(samples, dtype=bool)
    levels = np.array([-3, -1, 1, 3]) / np.sqrt(10)
    for centre, width in carriers:
        band = np.abs(freqs - centre) <= width / 2
        count = int(band.sum())
        spectrum[band] = rng.choice(levels, count) + 1j * rng.choice(levels, count)
        occupied |= band
    waveform = np.fft.ifft(spectrum)

    # Clip the envelope and filter the clipping noise out of the free bins
    if crest_db is not None:
        for _ in range(rounds):
            limit = np.sqrt(np.mean(np.abs(waveform) ** 2)) * 10 ** (crest_db / 20)
            magnitude = np.abs(waveform)
            over = magnitude > limit
            waveform[over] *= limit / magnitude[over]
            spectrum = np.fft.fft(waveform)
            spectrum[~occupied] = 0
            waveform = np.fft.ifft(spectrum)
    power = np.mean(np.abs(waveform) ** 2)
    if power == 0:
        return waveform
    return waveform * (rms / np.sqrt(power))


def band_limit(values, band=SOURCE_BAND):
    spectrum = np.fft.fft(values)
    spectrum[np.abs(np.fft.fftfreq(len(values))) > band] = 0
    return spectrum


def fractional_delay(values, delay, band=SOURCE_BAND):
    # Delay one period of a periodic signal by a phase ramp across its FFT bins
    spectrum = band_limit(values, band)
    freqs = np.fft.fftfreq(len(values))
    return np.fft.ifft(spectrum * np.exp(-2j * np.pi * freqs * delay))


def rms_bandwidth(values, rate=RX_RATE, band=SOURCE_BAND):
    """RMS bandwidth about the spectral centroid, in Hz, and the centroid"""
    power = np.abs(band_limit(values, band)) ** 2
    freqs = np.fft.fftfreq(len(values), 1 / rate)
    total = power.sum()
    if total == 0:
        return 0.0, 0.0
    centroid = (freqs * power).sum() / total
    return float(np.sqrt(((freqs - centroid) ** 2 * power).sum() / total)), float(centroid)


def nco_increment(offset_hz):
    # Increment that shifts the mixer output by offset_hz at 122.88 Msps
    return int(round((offset_hz / 122.88e6) % 1.0 * 2**32)) & 0xFFFFFFFF


@dataclass
class Source:
    tx_branch: int
    order: int
    rx_branch: int
    delay: float
    phase: float
    ratio_db: float
    partner: int | None = None

    def __post_init__(self):
        if self.partner is None:
            if self.order not in (3, 5):
                raise ValueError(f"order {self.order} is neither 3 nor 5")
        elif self.order != 3 or self.partner not in ((self.tx_branch + 1) % 4, (self.tx_branch + 3) % 4):
            raise ValueError(f"cross term of branch {self.tx_branch} needs order 3 and a neighbour as partner")

    @property
    def cross(self):
        return self.partner is not None

    @property
    def stream(self):
        return 2 * self.tx_branch + (0 if self.order == 3 and not self.cross else 1)

    @property
    def basis_select(self):
        # Selection under which the card's stream carries this source's product
        if not self.cross:
            return 0
        far = 1 if self.partner == (self.tx_branch + 3) % 4 else 0
        return (1 << self.tx_branch) | (far << (4 + self.tx_branch))

    def selected_by(self, basis_select):
        # Whether the card correlates this product under basis_select
        mask = (1 << self.tx_branch) | (1 << (4 + self.tx_branch))
        if self.cross:
            return basis_select & mask == self.basis_select
        return self.order == 3 or not basis_select & (1 << self.tx_branch)

    @property
    def map(self):
        return 4 * self.stream + self.rx_branch


@dataclass
class Scene:
    sizes: correlator.Sizes
    seed: int
    carriers: list
    tx_rms: float
    nco_offset_hz: float
    norm_shift: list
    sources: list
    noise_rms: float = 1500.0
    start_offset: int = 64
    lag_offset: int = 0
    internal_delay: int = 0
    peak_threshold: int = 640
    map_shift: int | None = None
    crest_db: float | None = None
    extra: dict = field(default_factory=dict)
    basis_select: int = 0

    def describe(self):
        data = asdict(self)
        data["sizes"] = asdict(self.sizes)
        data["nco_increment"] = nco_increment(self.nco_offset_hz)
        return data


@dataclass
class Built:
    scene: Scene
    tx_i: np.ndarray
    tx_q: np.ndarray
    basis_i: np.ndarray
    basis_q: np.ndarray
    rx_i: np.ndarray
    rx_q: np.ndarray
    sources: list
    generator_saturations: dict


def build(scene, plant=None):
    """Make one periodic slot of TX and RX samples and the card's basis

    Each source plants the generators' stream of its product, or with plant
    the stream that plant(source, tx_i, tx_q) returns, one slot at the RX rate.
    The product of a source is formed from the TX words whatever the scene's
    BASIS_SELECT, so a cross term is planted even when the card correlates b5
    on its stream.
    """
    sizes = scene.sizes
    rng = np.random.default_rng(scene.seed)

    # Draw the traffic of each TX branch
    tx_i = np.empty((4, sizes.slot_tx), dtype=np.int64)
    tx_q = np.empty_like(tx_i)
    for branch in range(4):
        wave = multicarrier(rng, sizes.slot_tx, scene.carriers, scene.tx_rms, crest_db=scene.crest_db)
        tx_i[branch], tx_q[branch] = quantize(wave)

    # Run the generators until the basis repeats every slot
    increment = nco_increment(scene.nco_offset_hz)
    products = {}

    # Name the selection only when it has a cross term, so that a caching
    # stand-in for periodic_basis without the keyword still serves IM3 and IM5
    def periodic(basis_select):
        if basis_select not in products:
            extra = dict(basis_select=basis_select) if basis_select else {}
            products[basis_select] = generator.periodic_basis(tx_i, tx_q, increment, scene.norm_shift, **extra)
        return products[basis_select]

    basis_i, basis_q, saturations = periodic(scene.basis_select)

    # Plant each source as its own product stream, delayed and scaled to its ratio
    rx = np.zeros((4, sizes.slot_rx), dtype=complex)
    window = (scene.start_offset + sizes.n_lag + scene.lag_offset + np.arange(sizes.n_rx)) % sizes.slot_rx
    planted = []
    for source in scene.sources:
        product_i, product_q = basis_i, basis_q
        if not source.selected_by(scene.basis_select):
            product_i, product_q, _ = periodic(source.basis_select)
        stream = product_i[source.stream] + 1j * product_q[source.stream]
        formed = stream if plant is None else np.asarray(plant(source, tx_i, tx_q), dtype=complex)
        if formed.shape != (sizes.slot_rx,):
            raise ValueError(f"planted stream has shape {formed.shape}, expected ({sizes.slot_rx},)")
        delayed = fractional_delay(formed.astype(complex), source.delay)
        energy = float(np.sum(np.abs(delayed[window]) ** 2))
        if energy == 0:
            raise ValueError(f"stream {source.stream} is empty in the window")
        ratio = 10 ** (source.ratio_db / 10)
        amplitude = np.sqrt(ratio * scene.noise_rms**2 / energy)
        rx[source.rx_branch] += amplitude * np.exp(1j * source.phase) * delayed
        bandwidth, centroid = rms_bandwidth(stream)
        planted.append(dict(asdict(source), stream=source.stream, map=source.map, amplitude=float(amplitude),
                            window_energy=energy, rms_bandwidth_hz=bandwidth, centroid_hz=centroid,
                            selected=source.selected_by(scene.basis_select)))

    # Add complex white noise of the set RMS level to every branch
    noise = rng.standard_normal((2, 4, sizes.slot_rx)) * (scene.noise_rms / np.sqrt(2))
    rx += noise[0] + 1j * noise[1]
    rx_i, rx_q = quantize(rx)
    return Built(scene, tx_i, tx_q, basis_i, basis_q, rx_i, rx_q, planted, saturations)
